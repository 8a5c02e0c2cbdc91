# REFERENCE
read_slang --threads 4 --top dceg -f reference.f sram_boxes.v prove_release_cells.v
hierarchy -top dceg
select -assert-count 10 dceg/t:fakeram7_64x28
select -assert-count 10 dceg/t:fakeregfile_64x64
rename dceg gold
design -stash gold

# CANDIDATE
read_slang --threads 4 --top dceg -f candidate.f sram_boxes.v prove_release_cells.v
hierarchy -top dceg
select -assert-count 10 dceg/t:fakeram7_64x28
select -assert-count 10 dceg/t:fakeregfile_64x64
rename dceg gate
design -stash gate

# SRAM CUT
# Each macro instance is replaced by ports of the same name on both
# sides. Its read data becomes a shared input and every other pin a
# compared output.
read_slang --threads 4 sram_boxes.v
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -shared -evert gold/t:fakeram7_64x28 gold/t:fakeregfile_64x64 gate/t:fakeram7_64x28 gate/t:fakeregfile_64x64
select -assert-none gold/t:fakeram7_64x28 gold/t:fakeregfile_64x64 gate/t:fakeram7_64x28 gate/t:fakeregfile_64x64
tee -o ports_reference.txt select -list gold/o:*
tee -o ports_candidate.txt select -list gate/o:*

# MITER
# The outputs of both sides stay on the miter, so that the harness can take
# the AXI readies from either of them.
miter -equiv -flatten -make_outputs gold gate miter
read_verilog -formal proof_settings.vh prove_release_handshake_top.v
hierarchy -top prove_release_handshake_top
select -assert-count 1 prove_release_handshake_top/u_miter
proc
flatten
opt_clean

# CLOCKS
# Every flop, the synchronizers' asynchronous flops and the clock gates'
# latches move to the formal clock, so clk and axi_clk become plain signals.
clk2fflogic
setundef -undriven -expose
opt -fast -keepdc
stat

# AIG
# Undefined values left by the RTL become free inputs at every step.
techmap
opt -fast -keepdc
setundef -anyseq
dffunmap
aigmap
opt_clean
stat

# Each flop and latch of either side starts from a free value of its own.
write_aiger -zinit -map miter.aim miter.aig
