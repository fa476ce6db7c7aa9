[tasks]
depth12
depth13
depth14
depth15
depth16
depth17
depth18
depth19
depth20

[options]
mode prove
depth12: depth 27
depth13: depth 29
depth14: depth 31
depth15: depth 33
depth16: depth 35
depth17: depth 37
depth18: depth 39
depth19: depth 41
depth20: depth 43

[engines]
smtbmc yices

[script]
read -formal -sv rx_gray_pointer.sv
read -formal -sv gray_pointer_proof.sv
depth12: chparam -set DEPTH 12 gray_pointer_proof
depth13: chparam -set DEPTH 13 gray_pointer_proof
depth14: chparam -set DEPTH 14 gray_pointer_proof
depth15: chparam -set DEPTH 15 gray_pointer_proof
depth16: chparam -set DEPTH 16 gray_pointer_proof
depth17: chparam -set DEPTH 17 gray_pointer_proof
depth18: chparam -set DEPTH 18 gray_pointer_proof
depth19: chparam -set DEPTH 19 gray_pointer_proof
depth20: chparam -set DEPTH 20 gray_pointer_proof
prep -top gray_pointer_proof

[files]
rx_gray_pointer.sv ../../rtl/partition/rx_gray_pointer.sv
gray_pointer_proof.sv
