# RTL source of the gate and four-state runs, sourced with ROOT, OUT and fail set.
# With a commit given, its rtl/ is exported and used instead of the working
# tree. Memory images are still read from the working tree, because the RTL
# names them relative to the checkout.
select_rtl_source() {
    FILES=rtl/files.f
    local source="rtl from the working tree"
    if [ $# -gt 0 ]; then
        local commit export_dir
        commit=$(git rev-parse --short "$1") || fail "no commit $1"
        source="rtl from commit $commit"
        export_dir=$OUT/source/$commit
        rm -rf "$export_dir"
        mkdir -p "$export_dir"
        git archive "$commit" rtl | tar -x -C "$export_dir" || fail "git archive $commit"
        FILES=${export_dir#"$ROOT"/}/files.f
        sed -E "s#^rtl/#${export_dir#"$ROOT"/}/rtl/#" "$export_dir/rtl/files.f" > "$FILES"
    fi
    {
        echo "$source"
        echo "HEAD $(git rev-parse --short HEAD)"
        git status --porcelain rtl/
    } > "$OUT/source.txt"
    cat "$OUT/source.txt"
}

# Top-level parameters that tb_top sets, as read_slang options. The values are
# read from tb_top.sv, so a netlist or an elaboration matches the testbench.
tb_top_overrides() {
    local name value options=()
    for name in TRACE_RECORDS PHY_RESET_CYCLES PHY_WAKE_CYCLES MDIO_POLL_CYCLES SDRAM_INIT_CYCLES; do
        value=$(sed -nE "s/^ *parameter int $name = ([0-9_]+);.*/\1/p" "$ROOT/tb/top/tb_top.sv" | tr -d _)
        [ -n "$value" ] || fail "no value of $name in tb/top/tb_top.sv"
        options+=("-G $name=$value")
    done
    echo "${options[*]}"
}
