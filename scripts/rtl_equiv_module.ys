# one module of the netlist against its RTL
# Child modules are black boxes on both sides, so every module is proved
# alone at its own ports.
read_rtlil {gold}
read_rtlil {cells}
read_verilog -noautowire {gate}
hierarchy -check

# Only ports and the register probes keep their names, since a name that
# synthesis left on a gate output need not be the RTL signal of that name.
rename -hide gold/w:* gold/a:register_probe %d
flatten gate
opt_clean gate
rename -hide gate/w:* gate/a:register_probe %d
check -assert gold gate

# The children's ports become ports of the module, inputs for what they
# drive and outputs for what they are given.
expose -evert =A:blackbox %C

# registers as plain flip-flops
async2sync
dffunmap
select -set state gold/t:$*ff* gold/t:$_*FF* gold/t:$*latch* gold/t:$_*LATCH* %u %u %u
select -set state @state gate/t:$*ff* gate/t:$_*FF* gate/t:$*latch* gate/t:$_*LATCH* %u %u %u %u
select -assert-none @state t:$dff t:$_DFF_P_ t:$_DFF_N_ %u %u %d
opt_clean
stat

# Matched registers cut the design, so one step back through a register
# proves most of it. Registers that synthesis merged along a pipeline need
# a longer induction.
equiv_make {encoding} gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_induct -seq {depth}
equiv_status
