#!/bin/sh
# Leakage recovery: rounds of checks of the swapped layout
# Each round applies the swaps that stand to the grade's DEF, times the result afresh at SS and
# at FF in two sessions side by side, and takes back every swapped cell on a path under a floor.
# The rounds end when no path is under its floor, and fail after RECOVERY_ROUNDS rounds.
# Environment: RESULTS_DIR, LOG_DIR, RECOVERY_START_DEF, RECOVERY_TIMER, RECOVERY_ROUNDS.
set -u
results=$RESULTS_DIR
flow=$(dirname "$0")
cp "$results/6_1_recovery_swaps.tsv" "$results/6_2_recovery_swaps.tsv" || exit 1
rm -f "$results/6_2_clean"
round=1
while [ "$round" -le "$RECOVERY_ROUNDS" ]; do
    echo "round $round: $(wc -l < "$results/6_2_recovery_swaps.tsv") swaps"
    RECOVERY_DEF=$RECOVERY_START_DEF $RECOVERY_TIMER "$flow/recovery_apply.tcl" \
        > "$LOG_DIR/6_2_round${round}_apply.log" 2>&1 || { echo "round $round: applying the swaps failed"; exit 1; }
    rm -f "$results/6_2_back_ss.txt" "$results/6_2_back_ff.txt"
    for corner in ss ff; do
        TIMING_CORNERS=$corner RECOVERY_DEF=$results/6_2_round.def RECOVERY_WIRES=$results/6_1_recovery.spef \
            $RECOVERY_TIMER "$flow/recovery_verify.tcl" > "$LOG_DIR/6_2_round${round}_$corner.log" 2>&1 &
        eval "pid_$corner=$!"
    done
    status=0
    wait "$pid_ss" || status=1
    wait "$pid_ff" || status=1
    for corner in ss ff; do
        grep '^recovery:' "$LOG_DIR/6_2_round${round}_$corner.log"
        if [ ! -f "$results/6_2_back_$corner.txt" ]; then
            tail -n 20 "$LOG_DIR/6_2_round${round}_$corner.log"
            status=1
        fi
    done
    [ "$status" -eq 0 ] || { echo "round $round: a check failed"; exit 1; }
    back=$(cat "$results/6_2_back_ss.txt" "$results/6_2_back_ff.txt" | sort -u | wc -l)
    if [ "$back" -eq 0 ]; then
        touch "$results/6_2_clean"
        echo "round $round: no path under its floor"
        exit 0
    fi
    cat "$results/6_2_back_ss.txt" "$results/6_2_back_ff.txt" | sort -u > "$results/6_2_back.txt"
    awk -F '\t' 'NR == FNR { back[$1] = 1; next } !($1 in back)' "$results/6_2_back.txt" \
        "$results/6_2_recovery_swaps.tsv" > "$results/6_2_recovery_swaps.next" || exit 1
    mv "$results/6_2_recovery_swaps.next" "$results/6_2_recovery_swaps.tsv"
    echo "round $round: $back cells back to the grade's Vt"
    round=$((round + 1))
done
echo "rounds: paths under their floors after $RECOVERY_ROUNDS rounds"
exit 1
