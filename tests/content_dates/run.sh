#!/usr/bin/env bash
# ============================================================================
# run.sh : content-date hook on a toy flow, and its mutants
# ============================================================================
set -u

# The hook under test, the repository's own by default
hook=$(realpath "${1:-$(dirname "$0")/../../scripts/content_dates.py}")
toy_makefile=$(realpath "$(dirname "$0")/flow.mk")
for tool in make git python3 grep sed; do
    command -v "$tool" > /dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
[ -f "$hook" ] || { echo "FAIL $hook not found"; exit 1; }

work=$(mktemp -d "${TMPDIR:-/tmp}/content_dates.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Git without the user's configuration, as in CI with an empty HOME
export GIT_CONFIG_GLOBAL=/dev/null GIT_CONFIG_NOSYSTEM=1
export GIT_AUTHOR_NAME=flow GIT_AUTHOR_EMAIL=flow@localhost
export GIT_COMMITTER_NAME=flow GIT_COMMITTER_EMAIL=flow@localhost

# Dates on most file systems move in ticks of a few milliseconds
tick() { sleep 0.2; }

failures=0
check() {
    local name=$1
    shift
    if "$@"; then
        [ -n "$quiet" ] || echo "PASS $name"
    else
        [ -n "$quiet" ] && echo "    missed: $name" || echo "FAIL $name"
        failures=$((failures + 1))
    fi
}

# Toy make in one tree: up to date (-q), or a build whose commands are kept
toy() {
    local tree=$1 build=$2
    shift 2
    make -C "$tree" --no-print-directory BUILD="$build" CONTENT_DATES_HOOK="python3 $script" "$@" 2> "$work/make.err"
}
up_to_date() { toy "$1" "$2" -q; }
out_of_date() { toy "$1" "$2" -q; [ $? -eq 1 ]; }
rebuilds() { toy "$1" "$2" > "$work/make.out" && grep -q "$3" "$work/make.out"; }
unhooked_out_of_date() { make -C "$1" --no-print-directory BUILD="$2" CONTENT_DATES_HOOK=true -q; [ $? -eq 1 ]; }
hook_fails_make() { ! make -C "$1" --no-print-directory BUILD="$2" CONTENT_DATES_HOOK=false -q 2> /dev/null; }
same_date() { [ "$(stat -c %Y.%y "$1")" = "$2" ]; }
contains() { grep -q "$2" "$1"; }

# Fresh copy of a tree: a clone, or a plain copy with new dates
fresh_copy() {
    if [ "$mode" = git ]; then git clone -q "$1" "$2"; else cp -r "$1" "$2"; fi
}

cases() {
    local root=$work/$mode
    local source=$root/source build=$root/build
    mkdir -p "$source/flow" "$source/rtl"
    cp "$toy_makefile" "$source/Makefile"
    printf 'read_slang core.sv\nsynth -top core\n' > "$source/flow/synth.tcl"
    printf 'insert_scan_flops\n' > "$source/flow/scan.tcl"
    printf '// core\nmodule core;\nendmodule\n' > "$source/rtl/core.sv"
    # Sources dated an hour back, so that their recorded dates lie outside the
    # hook's racy window (two seconds before its record) whatever the host's
    # speed; a size-only trust is then reached, and caught, on every host.
    touch -d "@$(( $(date +%s) - 3600 ))" "$source/Makefile" "$source/flow/synth.tcl" "$source/flow/scan.tcl" "$source/rtl/core.sv"
    if [ "$mode" = git ]; then
        git -C "$source" init -q && git -C "$source" add -A && git -C "$source" commit -qm toy
    fi

    # First make: no record, so no date changes
    local before
    before=$(stat -c %Y.%y "$source/rtl/core.sv")
    check "$mode: a failing hook stops make" hook_fails_make "$source" "$build"
    check "$mode: first make builds both stages" rebuilds "$source" "$build" "cat .*1_synth.v"
    check "$mode: first make keeps the dates" same_date "$source/rtl/core.sv" "$before"
    check "$mode: first make leaves a record" test -f "$build/.content_dates.json"
    check "$mode: first make is up to date" up_to_date "$source" "$build"

    # Fresh checkout over the kept build folder
    tick
    local tree=$root/checkout
    fresh_copy "$source" "$tree"
    check "$mode: checkout is newer than the build by date" unhooked_out_of_date "$tree" "$build"
    check "$mode: checkout rebuilds nothing" up_to_date "$tree" "$build"

    # Date only
    tick
    touch "$tree/flow/synth.tcl" "$tree/rtl/core.sv"
    check "$mode: touched inputs rebuild nothing" up_to_date "$tree" "$build"

    # Content
    tick
    echo "opt_clean" >> "$tree/flow/synth.tcl"
    check "$mode: edited script is out of date" out_of_date "$tree" "$build"
    check "$mode: edited script rebuilds synthesis" rebuilds "$tree" "$build" "grep .*1_synth.v"
    check "$mode: netlist has the edit" contains "$build/1_synth.v" opt_clean
    check "$mode: edited script then up to date" up_to_date "$tree" "$build"

    # Comment only: both stages rerun once, with the same netlist
    tick
    echo "# comment" >> "$tree/rtl/core.sv"
    check "$mode: comment edit rebuilds synthesis" rebuilds "$tree" "$build" "grep .*1_synth.v"
    check "$mode: same netlist then up to date" up_to_date "$tree" "$build"
    check "$mode: same netlist stays up to date" up_to_date "$tree" "$build"

    # Earlier content, restored with a new date
    tick
    cp "$source/rtl/core.sv" "$tree/rtl/core.sv"
    check "$mode: reverted source rebuilds" rebuilds "$tree" "$build" "grep .*1_synth.v"
    check "$mode: reverted source then up to date" up_to_date "$tree" "$build"

    # New content with an old date
    tick
    echo "scan_chains 8" >> "$tree/flow/scan.tcl"
    touch -d "2001-01-01 00:00" "$tree/flow/scan.tcl"
    check "$mode: change dated in the past rebuilds" rebuilds "$tree" "$build" "cat .*2_scan.odb"
    check "$mode: database has the old-dated change" contains "$build/2_scan.odb" scan_chains
    check "$mode: change dated in the past then up to date" up_to_date "$tree" "$build"

    # Build folder copied elsewhere with its dates, and a new checkout of the same tree
    tick
    local copied=$root/copied
    cp -a "$build" "$copied"
    if [ "$mode" = git ]; then
        git -C "$tree" add -A && git -C "$tree" commit -qm edits
    fi
    fresh_copy "$tree" "$root/elsewhere"
    check "$mode: copied build folder rebuilds nothing" up_to_date "$root/elsewhere" "$copied"

    # Record lost: plain dates until the next make
    tick
    rm "$copied/.content_dates.json"
    touch "$root/elsewhere/rtl/core.sv"
    before=$(stat -c %Y.%y "$root/elsewhere/rtl/core.sv")
    check "$mode: without a record touched input rebuilds" out_of_date "$root/elsewhere" "$copied"
    check "$mode: without a record dates are kept" same_date "$root/elsewhere/rtl/core.sv" "$before"
    check "$mode: without a record a new one is made" test -f "$copied/.content_dates.json"
}

# All cases on the hook, in a checkout and in a plain folder
run_cases() {
    script=$1
    quiet=$2
    failures=0
    for mode in git folder; do
        cases
    done
    rm -rf "$work/git" "$work/folder"
    return $failures
}

quiet=
run_cases "$hook" ""
passed=$?

# Each mutant of the hook must fail at least one case
mutants=(
    "no restored dates|s/os.utime(full, ns=(info.st_atime_ns, entry\[1\]))/pass/"
    "no dating of old-dated changes|s/if files\[path\]\[1\] <= newest:/if False:/"
    "size alone trusted|s/entry\[1:\] == \[info.st_mtime_ns, info.st_size\]/entry[2] == info.st_size/"
)
mutant_survived=0
for mutant in "${mutants[@]}"; do
    name=${mutant%%|*}
    sed -e "${mutant#*|}" "$hook" > "$work/mutant.py"
    if cmp -s "$hook" "$work/mutant.py"; then
        echo "FAIL mutant $name does not apply"
        mutant_survived=1
    elif run_cases "$work/mutant.py" quiet; then
        echo "FAIL mutant $name survives"
        mutant_survived=1
    else
        echo "PASS mutant $name fails"
    fi
done

[ "$passed" -eq 0 ] && [ "$mutant_survived" -eq 0 ]
