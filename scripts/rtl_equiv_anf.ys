# one combinational module and its RTL as simple gates
# The cells keep their own modules, built from their Liberty functions, so
# that each cell type gets its ANF once and every instance substitutes it.
read_rtlil {gold}
read_rtlil {cells}
read_verilog -noautowire {gate}
hierarchy -check
delete t:$scopeinfo
techmap
opt_clean
select gold gate gold gate %u %M %u
write_json -selected {json}
