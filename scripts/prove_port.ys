# REFERENCE
# The port is taken from the elaborated block, so it has the parameters that
# dceg gives it.
read_slang --threads 4 --keep-hierarchy --top dceg -f reference.f sram_boxes.v prove_release_cells.v
hierarchy -top dceg
select -assert-count 1 dceg/t:dceg_axi*
hierarchy -top dceg_axi$dceg.u_axi
flatten
rename dceg_axi$dceg.u_axi gold
design -stash gold

# CANDIDATE
read_slang --threads 4 --keep-hierarchy --top dceg -f candidate.f sram_boxes.v prove_release_cells.v
hierarchy -top dceg
select -assert-count 1 dceg/t:dceg_axi*
hierarchy -top dceg_axi$dceg.u_axi
flatten
rename dceg_axi$dceg.u_axi gate
design -stash gate

# PORTS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
tee -q -o inputs_reference.txt select -list gold/i:*
tee -q -o outputs_reference.txt select -list gold/o:*
tee -q -o inputs_candidate.txt select -list gate/i:*
tee -q -o outputs_candidate.txt select -list gate/o:*

# MITER
# The outputs of both sides stay on the miter, so that the harness can take
# the readies of the reference.
miter -equiv -flatten -make_outputs gold gate miter
read_verilog -formal proof_settings.vh prove_port_top.v
hierarchy -top prove_port_top
select -assert-count 1 prove_port_top/u_miter
proc
flatten
opt_clean

# CLOCK
clk2fflogic
setundef -undriven -expose
opt -fast -keepdc
stat

# AIG
techmap
opt -fast -keepdc
setundef -anyseq
dffunmap
aigmap
opt_clean
stat

# Each flop and latch of either side starts from a free value of its own.
write_aiger -zinit -map miter.aim miter.aig
