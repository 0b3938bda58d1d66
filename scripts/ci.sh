#!/usr/bin/env bash
# Runs the landing checks side by side and prints one verdict line for each.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.status

run_job() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "build/ci/$name.status"
    else
        echo "fail $((SECONDS - start))" > "build/ci/$name.status"
    fi
}

job_model() {
    make --no-print-directory model
}

job_function() {
    signoff run signoff/frame_builder.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4
}

# A second draw of mutants, the one with a mutant in the per-lane underflow logic.
job_seed() {
    signoff run signoff/frame_builder.toml --only lock,design,bench,mutants --seed 3 --out build/signoff/ci_seed -j 2
}

# Draws with mutants in ERRORS.STALL: seed 310 in its clear and read path, seed 683 in its register.
job_stall_clear() {
    signoff run signoff/frame_builder.toml --only lock,design,bench,mutants --seed 310 --out build/signoff/ci_seed310 -j 2
}

job_stall_flag() {
    signoff run signoff/frame_builder.toml --only lock,design,bench,mutants --seed 683 --out build/signoff/ci_seed683 -j 2
}

job_flow() {
    make --no-print-directory place NUM_CORES=8 &&
    make --no-print-directory check-floorplan NUM_CORES=8 &&
    make --no-print-directory check-floorplan-fails NUM_CORES=8 &&
    signoff run signoff/frame_builder.toml --early build/flow/results/ihp-sg13g2/frame_builder/base/3_place.odb -j 4
}

job_sky130() {
    make --no-print-directory sky130 NUM_CORES=2 &&
    signoff run signoff/frame_builder_sky130.toml --only lock,design,bench,size --out build/signoff/ci_sky130 -j 2 &&
    signoff run signoff/frame_builder_sky130.toml --early build/sky130/results/sky130hd/frame_builder_sky130/base/1_2_yosys.v -j 2
}

job_checks() {
    make --no-print-directory check-reset check-latency check-l1-deadline check-handshake check-handshake-fails
}

# FRAME_BUILDER_BW10
job_bw10_bench() {
    signoff run signoff/frame_builder_bw10.toml --only lock,design,bench --out build/signoff/ci_bw10_bench -j 2
}

job_bw10_flow() {
    make --no-print-directory place LEVEL=frame_builder_bw10 NUM_CORES=5 &&
    make --no-print-directory check-floorplan LEVEL=frame_builder_bw10 NUM_CORES=5 &&
    make --no-print-directory check-floorplan-fails LEVEL=frame_builder_bw10 NUM_CORES=5 &&
    signoff run signoff/frame_builder_bw10.toml --early build/bw10/results/ihp-sg13g2/frame_builder/base/3_place.odb -j 3 &&
    make --no-print-directory memory-table LEVEL=frame_builder_bw10
}

job_bw10_checks() {
    make --no-print-directory check-reset check-latency check-l1-deadline LEVEL=frame_builder_bw10 &&
    make --no-print-directory proof proof-fails mutant-equiv mutant-equiv-fails
}

# The two levels' RTL at every port, with the stated differences.
job_levels() {
    make --no-print-directory compare-levels compare-levels-fails
}

# The gated RTL against release 1.5's at every port, with its broken inputs.
job_release() {
    make --no-print-directory compare-release compare-release-fails
}

# The register map and ERRORS flags on a unit bench.
job_registers() {
    make --no-print-directory check-registers check-registers-fails
}

# The locked bench on the wide case set, with the survivors that it catches.
job_wide() {
    make --no-print-directory check-wide-fails
}

# Survivors that change no port, proved.
job_survivors() {
    make --no-print-directory -j 2 survivor-equiv survivor-equiv-fails
}

# The port comparison needs both synthesized netlists, so it starts once the flow and sky130 jobs end.
job_ports() {
    while [ ! -f build/ci/flow.status ] || [ ! -f build/ci/sky130.status ]; do
        sleep 10
    done
    make --no-print-directory check-ports memory-table
}

JOBS="model function seed stall_clear stall_flag flow sky130 checks bw10_bench bw10_flow bw10_checks levels release registers wide survivors ports"
for job in $JOBS; do
    run_job "$job" "job_$job" &
done
wait

passed=0
failed=0
for job in $JOBS; do
    read -r verdict seconds < "build/ci/$job.status"
    echo "== $job: $verdict after $seconds s (build/ci/$job.log)"
    tail -n 12 "build/ci/$job.log"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
