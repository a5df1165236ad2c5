# READ
read_slang -f rtl/subsystem.f --top fdx_core --keep-hierarchy --blackboxed-module clock_gate

# COARSE
synth -top fdx_core -run :fine
write_json build/silicon/coarse.json

# FINE
# Only memories outside the wrappers become flops and logic. The checker has
# already judged them from the coarse netlist.
memory_map */t:$mem_v2 mem_dp$* %d mem_tdp$* %d mem_dp_2clk$* %d mem_rom$* %d
opt -fast -full
opt -full
techmap
opt -fast
abc
opt -fast

# GENERIC NETLIST
hierarchy -check
flatten
opt_clean
tee -o build/silicon/stat.txt stat
tee -o build/silicon/check.txt check
write_json build/silicon/generic.json
