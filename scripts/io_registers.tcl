yosys -import
set root $::env(ROOT)

# The vendor cells stay black boxes, so every I/O register the RTL
# instantiates is kept by name with its pad-side net.
read_verilog -lib +/ecp5/cells_sim.v
read_verilog -sv -D SYNTHESIS $root/rtl/hirta_top.v
hierarchy -top hirta_top -libdir $root/rtl -libdir $root/rtl/cdc
yosys proc
flatten
tribuf
opt_clean

select -module hirta_top {w:*} {t:*} {t:$*} %d %u {t:$tribuf} %u
write_json -selected io_registers.json
