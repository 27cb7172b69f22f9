# Miter to AIGER, from a start of zeros
proc
flatten
check -assert
memory_map
opt_clean
setundef -zero -init
techmap
opt -fast
setundef -zero
dffunmap
aigmap
opt_clean
select -assert-count 1 o:mismatch
write_aiger -zinit miter.aig
