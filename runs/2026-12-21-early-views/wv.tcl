# Analysis script of the early-views record: the top's clock-tree database as a netlist.
read_db build/vxu/cts.odb
write_verilog build/lead/vf/cts_top.v
