# the top's RTL, elaborated as synthesis reads it
# Every instance keeps its own module, named after its path, so that each
# module of the hierarchical netlist has its RTL with the parameters of
# that instance. The partition and the memories stay black boxes.
read_liberty -lib {memory_libs}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {top} {blackboxes} {sources}
hierarchy -check -top {top}
write_rtlil {rtl}
