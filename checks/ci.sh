#!/usr/bin/env bash
# ============================================================================
# ci.sh  Integration steps in order with a summary
# ============================================================================

set -uo pipefail

make_command=${MAKE:-make}
log_dir=build/ci
mkdir -p "$log_dir"

declare -A status
declare -A seconds
order=()

# Each step runs unless a step that it needs has failed.
run_step () {
    local name=$1
    local needs=$2
    shift 2
    order+=("$name")
    if [[ -n $needs && ${status[$needs]} != PASS ]]; then
        status[$name]=SKIP
        seconds[$name]=0
        echo "== $name: not run, because $needs did not pass"
        return
    fi
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" 2>&1 < /dev/null | tee "$log_dir/$name.log"; then
        status[$name]=PASS
    else
        status[$name]=FAIL
    fi
    seconds[$name]=$((SECONDS - start))
    echo "== $name: ${status[$name]} in ${seconds[$name]} s"
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

run_step bench     ""    signoff run signoff/ovl.toml --only lock,design,bench,coverage,mutants --out "$log_dir/bench"
run_step place     ""    "$make_command" --no-print-directory place
run_step equiv     place "$make_command" --no-print-directory equiv
run_step early     place signoff run signoff/ovl.toml --early build/flow/ovl/3_2_detail_place.def --out "$log_dir/early"
run_step floorplan place "$make_command" --no-print-directory check-floorplan
run_step cells     place "$make_command" --no-print-directory check-cells

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
skipped=0
echo
printf '%-10s  %-6s  %8s\n' step result seconds
for name in "${order[@]}"; do
    printf '%-10s  %-6s  %8d\n' "$name" "${status[$name]}" "${seconds[$name]}"
    case ${status[$name]} in
        PASS) passed=$((passed + 1)) ;;
        FAIL) failed=$((failed + 1)) ;;
        SKIP) skipped=$((skipped + 1)) ;;
    esac
done
printf '%-10s  %-6s  %8d\n' total "" "$SECONDS"
echo "ci: $passed passed, $failed failed, $skipped skipped"

[[ $failed -eq 0 && $skipped -eq 0 ]]
