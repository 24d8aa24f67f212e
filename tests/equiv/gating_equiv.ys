# ------------------------------------------------------------------
# gating_equiv.ys    Miter of both copies as an AIGER model
# ------------------------------------------------------------------

# Miter
read_rtlil design.il
read_verilog -sv -nooverwrite cell_models.sv
read_verilog -formal miter.sv
prep -top miter
setundef -zero -init
opt_clean
hierarchy -smtcheck

# Gated clocks and the gate latch as logic on the global clock, as SBY
# builds them with multiclock on
scc -select; simplemap; select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check -assert
setundef -undriven -anyseq
opt -fast

# AIGER
delete */t:$print
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map miter.aim -ywmap miter.ywa miter.aig
