#!/usr/bin/env bash
# ============================================================================
# ci.sh  Integration steps in order with a summary
# ============================================================================

set -uo pipefail

make_command=${MAKE:-make}
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

order=()

# Each step leaves its result and time in the log folder, so that steps run
# side by side are counted as well.
record_step () {
    echo "$2 $3" > "$log_dir/$1.result"
    echo "== $1: $2 in $3 s"
}

result_of () {
    local result=SKIP
    if [[ -f $log_dir/$1.result ]]; then
        read -r result _ < "$log_dir/$1.result"
    fi
    echo "$result"
}

# Each step runs unless a step that it needs has failed. A step run in the
# foreground shows its output as it comes.
run_step () {
    local name=$1
    local needs=$2
    shift 2
    order+=("$name")
    if [[ -n $needs && $(result_of "$needs") != PASS ]]; then
        record_step "$name" SKIP 0
        echo "== $name: not run, because $needs did not pass"
        return
    fi
    echo "== $name: $*"
    local start=$SECONDS
    local result=FAIL
    if "$@" 2>&1 < /dev/null | tee "$log_dir/$name.log"; then
        result=PASS
    fi
    record_step "$name" "$result" $((SECONDS - start))
}

# A step started in the background runs beside the steps that follow, and
# shows its output when it ends.
start_step () {
    local name=$1
    local needs=$2
    shift 2
    order+=("$name")
    if [[ -n $needs && $(result_of "$needs") != PASS ]]; then
        record_step "$name" SKIP 0
        echo "== $name: not run, because $needs did not pass"
        return
    fi
    echo "== $name: started, $*"
    (
        start=$SECONDS
        result=FAIL
        if "$@" > "$log_dir/$name.log" 2>&1 < /dev/null; then
            result=PASS
        fi
        echo "== $name: output"
        cat "$log_dir/$name.log"
        record_step "$name" "$result" $((SECONDS - start))
    ) &
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# The run takes the machine's cores, or CI_CORES of them, and each step a
# third of them. The early runs start as soon as their placement has passed,
# so the steps ask for more cores than there are while they overlap, and the
# system shares the cores out between them. Each early run ends in audits of
# one core each, so a smaller share leaves cores idle at the end of the run.
cores=${CI_CORES:-$(nproc)}
third=$(( cores / 3 > 0 ? cores / 3 : 1 ))

# The bench checks serve both outlines and run once for each grade, each into
# a folder of its own, beside the placement and checks of both outlines.
bench_checks=lock,design,bench,coverage,mutants
placed_def=build/flow/ovl/3_2_detail_place.def
compact_def=build/flow/ovl_compact/3_2_detail_place.def
flow=("$make_command" --no-print-directory THREADS="$third")
compact=("${flow[@]}" OUTLINE=compact)

start_step bench              ""            signoff run signoff/ovl.toml -j "$third" \
                                                --only "$bench_checks" --out "$log_dir/bench"
start_step bench_1188         ""            signoff run signoff/ovl_1188.toml -j "$third" \
                                                --only "$bench_checks" --out "$log_dir/bench_1188"
run_step   settings           ""            "${flow[@]}" check-settings fault_settings
run_step   place              ""            "${flow[@]}" place
start_step early              place         signoff run signoff/ovl.toml -j "$third" \
                                                --early "$placed_def" --out "$log_dir/early"
start_step early_1188         place         signoff run signoff/ovl_1188.toml -j "$third" \
                                                --early "$placed_def" --out "$log_dir/early_1188"
run_step   place_compact      place         "${compact[@]}" place
start_step early_compact      place_compact signoff run signoff/ovl_compact.toml -j "$third" \
                                                --early "$compact_def" --out "$log_dir/early_compact"
start_step early_compact_1188 place_compact signoff run signoff/ovl_compact_1188.toml -j "$third" \
                                                --early "$compact_def" --out "$log_dir/early_compact_1188"
run_step   equiv              place         "${flow[@]}" equiv
run_step   equiv_compact      place_compact "${compact[@]}" equiv
run_step   floorplan          place         "${flow[@]}" check-floorplan
run_step   floorplan_compact  place_compact "${compact[@]}" check-floorplan
run_step   cells              place         "${flow[@]}" check-cells
run_step   cells_compact      place_compact "${compact[@]}" check-cells
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
skipped=0
echo
printf '%-18s  %-6s  %8s\n' step result seconds
for name in "${order[@]}"; do
    result=FAIL
    seconds=0
    if [[ -f $log_dir/$name.result ]]; then
        read -r result seconds < "$log_dir/$name.result"
    fi
    printf '%-18s  %-6s  %8d\n' "$name" "$result" "$seconds"
    case $result in
        PASS) passed=$((passed + 1)) ;;
        SKIP) skipped=$((skipped + 1)) ;;
        *)    failed=$((failed + 1)) ;;
    esac
done
printf '%-18s  %-6s  %8d\n' total "" "$SECONDS"
echo "ci: $passed passed, $failed failed, $skipped skipped"

[[ $failed -eq 0 && $skipped -eq 0 ]]
