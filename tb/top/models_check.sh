# Board model verdict of one run's sim.log, sourced by tb/top/run.sh and tb/gate/run.sh.
# A run fails when tb_top printed no model error count or a nonzero one.
check_board_models() {
    local sim_log=$1
    if ! grep -q '^MODELS ' "$sim_log"; then
        echo "ERROR: the board models gave no error count"
        return 1
    fi
    if grep -q '^MODEL ERRORS' "$sim_log"; then
        grep -E 'ERROR|MODEL' "$sim_log" | head -5
        return 1
    fi
    return 0
}
