# CELLS
script cells.ys

# NETLIST
read_verilog netlist.v
hierarchy -check -top dceg
flatten -noscopeinfo

# Every cell left must be a gate from a Liberty function, a flop, a clock
# gate or an SRAM. A latch or any other box stops the run here.
select -assert-none t:* t:$_* %d t:DFF* %d t:ICG* %d t:fake* %d
script lists.ys
tee -q -o flop_count.txt select -count t:DFF*

# CUT
# Flops, clock gates and SRAMs become ports named cell.pin. Their outputs
# turn into inputs of the cut netlist and their inputs into outputs, so what
# is left is the logic between registers.
expose -evert t:DFF* t:ICG* t:fake*
select -assert-none t:* t:$_* %d

# Only ports keep their names. The gate and net names of the two netlists
# are unrelated, and a chance match would pair nets that are not the same.
rename -hide w:* c:*
hierarchy -top dceg -purge_lib
check -assert
write_rtlil cut.il
write_json cut.json
