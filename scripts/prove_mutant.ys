# REFERENCE
read_slang --threads 1 --top dceg -f reference.f sram_macros.v prove_mutant_boxes.v prove_release_cells.v
hierarchy -top dceg
select -assert-count 10 dceg/t:fakeram7_64x28_pins
select -assert-count 10 dceg/t:fakeregfile_64x64_pins
rename dceg gold
design -stash gold

# MUTANT
read_slang --threads 1 --top dceg netlist.v prove_mutant_select.v sram_macros.v prove_mutant_boxes.v prove_release_cells.v
hierarchy -top dceg
select -assert-count 10 dceg/t:fakeram7_64x28_pins
select -assert-count 10 dceg/t:fakeregfile_64x64_pins
select -assert-none dceg/t:signoff_select
rename dceg gate
design -stash gate

# SRAM CUT
# Each box becomes ports of the same name on both sides. Its read data is a
# shared input and every other pin a compared output.
read_slang --threads 1 prove_mutant_boxes.v
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -shared -evert gold/t:fakeram7_64x28_pins gold/t:fakeregfile_64x64_pins gate/t:fakeram7_64x28_pins gate/t:fakeregfile_64x64_pins
select -assert-none gold/t:fakeram7_64x28_pins gold/t:fakeregfile_64x64_pins gate/t:fakeram7_64x28_pins gate/t:fakeregfile_64x64_pins
tee -o ports_reference.txt select -list gold/o:*
tee -o ports_candidate.txt select -list gate/o:*

# MITER
miter -equiv -flatten gold gate miter
read_verilog -formal reset_window.vh prove_release_top.v
hierarchy -top prove_release_top
proc
flatten
opt_clean

# CLOCKS
clk2fflogic
setundef -undriven -expose
opt -fast -keepdc
stat

# AIG
# Undefined values left by either side become free inputs at every step.
techmap
opt -fast -keepdc
setundef -anyseq
dffunmap
aigmap
opt_clean
stat

# Each flop and latch of either side starts from a free value of its own.
write_aiger -zinit -map miter.aim miter.aig
