# the RTL of one module, with its registers as synthesis names them
read_rtlil {gold}
proc gold
flatten gold

# Flip-flops have no power-up value in silicon. An undefined mux input is a
# don't-care, which synthesis may fill with the other input, and doing the
# same here folds the constant index arithmetic of unrolled loops.
setattr -unset init gold
opt_expr -mux_undef gold
opt_clean gold

# State registers that synthesis re-encodes, found as synthesis finds them
# on a copy. The encodings only say which words to compare through them.
design -save rtl
opt -nosdff -nodffe gold
fsm -encfile {encoding} gold
design -load rtl

# memory -nomap without memory_dff, which leaves a kept register behind a
# read port without its input, and without opt_mem_widen, so that every
# memory word keeps its own register
opt_mem gold
opt_mem_priority gold
opt_mem_feedback gold
memory_bmux2rom gold
memory_share gold
memory_collect gold
memory_map gold
opt_clean gold

splitnets gold
select -set registers gold/t:$*dff* %x:+[Q] gold/t:$*dff* %d %a
setattr -set register_probe 1 @registers
write_rtlil {processed}

# registers, their outputs and clocks
delete gold/c:* gold/t:$*dff* %d
setattr -set keep 1 gold/t:$*dff*
opt_clean gold
write_json {registers}
