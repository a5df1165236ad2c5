# SHELL
# Read only to see what drives the core's ports, so the core and the gates stay black boxes.
read_slang -f rtl/files.f -v flow/cells_extra_bb.v -v /usr/local/share/yosys/ecp5/cells_bb.v --top diabase_fdx_top --keep-hierarchy --blackboxed-module fdx_core --blackboxed-module clock_gate
write_json build/silicon/shell.json
