#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh: build compare.sv with Verilator and run it on twelve seeds
# ----------------------------------------------------------------------------
# tests/held_store/run.sh [--self-test] [build folder], from the repository's
# top. Fails on any mismatch, and on a seed that merged nothing or issued
# no token. --self-test runs one seed on a copy of the store with the
# pending close left out, and fails unless that copy mismatches.
set -eu
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
out=${1:-build/held_store}
mkdir -p "$out"
store=rtl/spl_held_store.sv
if [ $self_test = 1 ]; then
    sed 's/state_closed\[i\] = entry_closed\[i\] | (entry_tag\[i\] & pending_close\[i \/ 16\]);/state_closed[i] = entry_closed[i];/' \
        $store > "$out/mutant.sv"
    if cmp -s $store "$out/mutant.sv"; then
        echo "self-test: the mutation did not apply"
        exit 1
    fi
    store="$out/mutant.sv"
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module compare -j 4 --Mdir "$out/obj" -o held_store_compare \
    tests/held_store/compare.sv tests/held_store/reference.sv tests/held_store/models.sv \
    $store rtl/spl_sram_256x32.sv rtl/spl_clock_gate.sv > "$out/build.log" 2>&1
seeds="1 2 3 4 5 6 7 8 9 10 11 12"
[ $self_test = 1 ] && seeds=3
failed=0
for seed in $seeds; do
    line=$("$out/obj/held_store_compare" +seed=$seed +cycles=300000 | grep '^seed ' || true)
    echo "${line:-seed $seed: no result line}"
    case "$line" in
        *" merges 0 "*|*" tokens 0 "*|"") failed=1 ;;
        *" mismatches 0") ;;
        *) failed=1 ;;
    esac
done
if [ $self_test = 1 ]; then
    if [ $failed = 1 ]; then echo "self-test: the mutant was caught"; exit 0; fi
    echo "self-test: the mutant passed"; exit 1
fi
[ $failed = 0 ] && echo "held store: no mismatch" || { echo "held store: FAIL"; exit 1; }
