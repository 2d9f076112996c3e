#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
CASES=tests/cases/flow
STANDIN=$CASES/standin
WORK=${FLOW_TEST_BUILD:-${BUILD:-build}/flow-dev/unit}
mkdir -p "$WORK"
LOG=$WORK/run.log
: > "$LOG"

passed=0
failed=0

# expect CODE NAME COMMAND...: the command must exit with CODE ("nonzero" for any failure)
expect() {
    local want=$1 name=$2
    shift 2
    local got
    "$@" >> "$LOG" 2>&1
    got=$?
    if [ "$want" = nonzero ] && [ $got -ne 0 ] || [ "$want" = "$got" ]; then
        passed=$((passed + 1))
        echo "ok   $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $got, expected $want)"
    fi
}

# contains NAME FILE PATTERN: the file must contain the pattern
contains() {
    if grep -q -- "$3" "$2"; then
        passed=$((passed + 1))
        echo "ok   $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1 ($2 lacks '$3')"
    fi
}

capture() {
    local file=$1
    shift
    "$@" > "$file" 2>&1
    return $?
}

# stage.py
STAGE_DIR=$WORK/stage
rm -rf "$STAGE_DIR"
mkdir -p "$STAGE_DIR"
echo one > "$STAGE_DIR/input.txt"
run_stage() {
    python3 tools/stage.py --name demo --dir "$STAGE_DIR/demo" --input "$STAGE_DIR/input.txt" \
        --string "tool 1.0" --output "$STAGE_DIR/output.txt" \
        -- sh -c "cat $STAGE_DIR/input.txt > $STAGE_DIR/output.txt; echo run >> $STAGE_DIR/count.txt"
}
runs() { wc -l < "$STAGE_DIR/count.txt" | tr -d ' '; }

expect 0 "stage: first run" run_stage
expect 0 "stage: second run" run_stage
expect 1 "stage: second run skipped the command" test "$(runs)" != 1
touch -d "2001-01-01" "$STAGE_DIR/input.txt"
expect 0 "stage: new file date" run_stage
expect 1 "stage: new file date did not rerun" test "$(runs)" != 1
echo two > "$STAGE_DIR/input.txt"
expect 0 "stage: changed content" run_stage
expect 0 "stage: changed content reran" test "$(runs)" = 2
rm "$STAGE_DIR/output.txt"
expect 0 "stage: missing output" run_stage
expect 0 "stage: missing output reran" test "$(runs)" = 3
expect 0 "stage: changed string" python3 tools/stage.py --name demo --dir "$STAGE_DIR/demo" \
    --input "$STAGE_DIR/input.txt" --string "tool 1.1" --output "$STAGE_DIR/output.txt" \
    -- sh -c "cat $STAGE_DIR/input.txt > $STAGE_DIR/output.txt; echo run >> $STAGE_DIR/count.txt"
expect 0 "stage: changed string reran" test "$(runs)" = 4
expect nonzero "stage: failing command" python3 tools/stage.py --name demo --dir "$STAGE_DIR/demo" \
    --input "$STAGE_DIR/input.txt" --output "$STAGE_DIR/output.txt" -- false
expect 1 "stage: failing command left no hash" test -e "$STAGE_DIR/demo/inputs.sha256"
expect nonzero "stage: command that leaves no output" python3 tools/stage.py --name other \
    --dir "$STAGE_DIR/other" --output "$STAGE_DIR/never.txt" -- true
expect 1 "stage: no hash without output" test -e "$STAGE_DIR/other/inputs.sha256"
expect nonzero "stage: missing input" python3 tools/stage.py --name other --dir "$STAGE_DIR/other" \
    --input "$STAGE_DIR/absent.txt" -- true

# thread count and time limit stay out of the key, the seed does not
placed() {
    python3 tools/stage.py --name placed --dir "$STAGE_DIR/placed" --input "$STAGE_DIR/input.txt" \
        --volatile=--threads --volatile=timeout --output "$STAGE_DIR/placed.txt" \
        -- timeout "$1" sh -c "cat $STAGE_DIR/input.txt > $STAGE_DIR/placed.txt; echo run >> $STAGE_DIR/placed_count.txt" \
        place --seed "$2" --threads "$3"
}
placements() { wc -l < "$STAGE_DIR/placed_count.txt" | tr -d ' '; }
expect 0 "stage: first placement" placed 60 1 2
expect 0 "stage: other thread count" placed 60 1 4
expect 0 "stage: other thread count did not rerun" test "$(placements)" = 1
expect 0 "stage: other time limit" placed 90 1 4
expect 0 "stage: other time limit did not rerun" test "$(placements)" = 1
expect 0 "stage: other seed" placed 90 2 4
expect 0 "stage: other seed reran" test "$(placements)" = 2
expect 0 "stage: volatile option with its value joined" python3 tools/stage.py --name joined \
    --dir "$STAGE_DIR/joined" --volatile=--threads --output "$STAGE_DIR/joined.txt" \
    -- sh -c "echo run >> $STAGE_DIR/joined.txt" place --threads=2
expect 0 "stage: joined value changed" python3 tools/stage.py --name joined \
    --dir "$STAGE_DIR/joined" --volatile=--threads --output "$STAGE_DIR/joined.txt" \
    -- sh -c "echo run >> $STAGE_DIR/joined.txt" place --threads=8
expect 0 "stage: joined value did not rerun" test "$(wc -l < "$STAGE_DIR/joined.txt" | tr -d ' ')" = 1

# check_clocks on hand-written netlists
expect 0 "clocks: port and PLL clocks" python3 tools/check_clocks.py $CASES/clocks/pll_clock.json
expect 1 "clocks: LUT-gated clock" python3 tools/check_clocks.py $CASES/clocks/lut_clock.json
expect 1 "clocks: PLL lock used as a clock" python3 tools/check_clocks.py $CASES/clocks/lock_clock.json
expect 1 "clocks: constant clock" python3 tools/check_clocks.py $CASES/clocks/constant_clock.json
expect 2 "clocks: unknown cell type" python3 tools/check_clocks.py $CASES/clocks/unknown_cell.json
expect 2 "clocks: missing netlist" python3 tools/check_clocks.py $CASES/clocks/absent.json

# timing_report on hand-written reports
TIMING=$CASES/timing
expect 0 "timing: small report" python3 tools/timing_report.py $TIMING/small_report.json --log $TIMING/small.log \
    --estimate LUT4=10 --output "$WORK/small_timing.txt"
contains "timing: small report lists clk_b" "$WORK/small_timing.txt" "^clk_b .* 280.00 .* 16.429"
contains "timing: hold check named" "$WORK/small_timing.txt" "Hold: checked by tools/check_hold.py"
expect 1 "timing: failed clock" python3 tools/timing_report.py $TIMING/failing_report.json --log $TIMING/failing.log
expect 2 "timing: no fmax section" python3 tools/timing_report.py $TIMING/no_fmax_report.json
expect 2 "timing: no DP16KD utilization" python3 tools/timing_report.py $TIMING/no_ram_report.json
expect 2 "timing: garbled log line" python3 tools/timing_report.py $TIMING/small_report.json --log $TIMING/garbled.log
expect 2 "timing: unfinished log" python3 tools/timing_report.py $TIMING/small_report.json --log $TIMING/unfinished.log
expect 2 "timing: log and report disagree" python3 tools/timing_report.py $TIMING/small_report.json \
    --log $TIMING/failing.log
expect 2 "timing: bad estimate" python3 tools/timing_report.py $TIMING/small_report.json --estimate LUT=5

# check_crossings on hand-written routed designs
CROSS=$CASES/crossings
crossings() { python3 tools/check_crossings.py $CROSS/$1 $CROSS/$2 $CROSS/$3; }
expect 0 "crossings: all listed" crossings logic_routed.json logic_report.json logic_listed.txt
expect 1 "crossings: logic before a synchronizer" crossings logic_routed.json logic_report.json logic_as_sync.txt
expect 1 "crossings: unlisted crossing" crossings logic_routed.json logic_report.json logic_unlisted.txt
expect 1 "crossings: delay over bound" crossings logic_routed.json logic_report.json logic_tight.txt
expect 1 "crossings: stale table line" crossings logic_routed.json logic_report.json logic_stale.txt
expect 2 "crossings: malformed table" crossings logic_routed.json logic_report.json malformed.txt
expect 2 "crossings: report without net timing" crossings logic_routed.json logic_report_no_detail.json \
    logic_listed.txt
expect 2 "crossings: unknown cell type" crossings unknown_routed.json logic_report.json logic_listed.txt
expect 0 "crossings: resets listed as resets" crossings reset_routed.json reset_report.json reset_listed.txt
expect 1 "crossings: resets listed as synchronizers" crossings reset_routed.json reset_report.json reset_as_sync.txt
expect 1 "crossings: data path listed as a reset" crossings logic_routed.json logic_report.json reset_on_data.txt
expect 0 "crossings: delay-cell controls listed" crossings delay_routed.json delay_report.json delay_listed.txt
expect 1 "crossings: delay-cell controls unlisted" crossings delay_routed.json delay_report.json delay_unlisted.txt
expect 0 "crossings: renamed register listed by its source" crossings renamed_routed.json renamed_report.json \
    renamed_listed.txt
expect 1 "crossings: gearing reset listed as a synchronized reset" crossings reset_routed.json reset_report.json \
    reset_gearing_as_reset.txt
expect 1 "crossings: reset into a plain flop" crossings reset_plain_routed.json reset_report.json reset_listed.txt
expect 1 "crossings: data path listed as a direct reset" crossings logic_routed.json logic_report.json \
    reset_direct_on_data.txt
expect 0 "crossings: reset into both synchronizer stages" crossings reset_chain_routed.json \
    reset_chain_report.json reset_chain_listed.txt
expect 1 "crossings: reset into the second stage alone" crossings reset_late_routed.json reset_late_report.json \
    reset_chain_listed.txt
expect 0 "crossings: reset line of its own kind after a sync line" capture "$WORK/kind.txt" crossings \
    kind_routed.json kind_report.json kind_listed.txt
contains "crossings: data path on the sync line" "$WORK/kind.txt" "^side_request  *clk_a  *clk_b  *sync  *1 "
contains "crossings: reset path on the reset line" "$WORK/kind.txt" "^side_reset  *clk_a  *clk_b  *reset  *1 "
expect 1 "crossings: reset path on a sync line without a reset line" capture "$WORK/kind_without_reset.txt" \
    crossings kind_routed.json kind_report.json kind_without_reset.txt
contains "crossings: reset path fails on the kind of its line" "$WORK/kind_without_reset.txt" \
    "^side_request: monitor.request .* ends on an asynchronous reset pin, listed as sync$"
expect 0 "crossings: Gray pointer bits close together" capture "$WORK/gray.txt" crossings gray_routed.json \
    gray_report.json gray_listed.txt
contains "crossings: Gray skew against the source period" "$WORK/gray.txt" "^pointer .* gray .* 0\.800  *5\.000$"
expect 1 "crossings: Gray pointer bits a source period apart" crossings gray_routed.json gray_skewed_report.json \
    gray_listed.txt
expect 2 "crossings: Gray pointer without a clock period" crossings gray_routed.json gray_no_period_report.json \
    gray_listed.txt

# the read capture enable rows of the design's own table
grep '^read_capture_arm' constraints/crossings.txt > "$WORK/arm_rows.txt"
arm() { python3 tools/check_crossings.py $CROSS/$1 $CROSS/$2 "$WORK/arm_rows.txt"; }
expect 0 "crossings: read capture enable into its strobe registers" arm arm_routed.json arm_report.json
expect 1 "crossings: another controller register into the strobe domain" arm arm_other_routed.json \
    arm_other_report.json
expect 0 "crossings: the same register under a row of any controller register" crossings arm_other_routed.json \
    arm_other_report.json arm_any_register.txt

# check_hold on hand-written reports
HOLD=$CASES/hold
hold() { python3 tools/check_hold.py $HOLD/$1 $HOLD/$2 --database $HOLD/cells.json; }
expect 0 "hold: met" hold routed.json met_report.json
expect 1 "hold: arrival below the hold time" hold routed.json short_report.json
expect 0 "hold: launch on the other edge" hold routed.json half_period_report.json
expect 2 "hold: report without net timing" hold routed.json no_detail_report.json
expect 2 "hold: pin without a hold figure" hold routed_unknown_pin.json met_report.json
expect 1 "hold: larger hold time of a pin pair" python3 tools/check_hold.py $HOLD/routed.json \
    $HOLD/between_pair_report.json --database $HOLD/cells_pair.json
expect 1 "hold: clock skew between tiles" hold routed_apart.json met_report.json
expect 0 "hold: smaller clock spread between tiles" python3 tools/check_hold.py $HOLD/routed_apart.json \
    $HOLD/met_report.json --database $HOLD/cells.json --global-spread 0.2
expect 2 "hold: clock off the global network" hold routed_local_clock.json met_report.json

# io_paths on hand-written traces
IO=$CASES/io_paths
expect 0 "io paths: strobe and data traced" capture "$WORK/io_paths.txt" python3 tools/io_paths.py \
    --paths $IO/good_paths.json
contains "io paths: clock minus data over the eight bits" "$WORK/io_paths.txt" \
    "^clock path minus data path: min -0.450 ns, max 0.150 ns"
contains "io paths: strobe against the middle of the byte" "$WORK/io_paths.txt" \
    "^strobe from the middle of the byte, +0.000 ns of setting: min -0.450 ns, max 0.150 ns"
expect 1 "io paths: difference over its limit" python3 tools/io_paths.py --paths $IO/good_paths.json --limit 0.3
expect 1 "io paths: shorter strobe setting moves the edge out" capture "$WORK/io_paths_short.txt" \
    python3 tools/io_paths.py --paths $IO/short_setting_paths.json --limit 0.65
contains "io paths: setting taken into the offset" "$WORK/io_paths_short.txt" \
    "^strobe from the middle of the byte, -0.375 ns of setting: min -0.825 ns, max -0.225 ns"
expect 2 "io paths: data bit without a path" python3 tools/io_paths.py --paths $IO/missing_bit_paths.json
expect 2 "io paths: strobe off the global network" python3 tools/io_paths.py --paths $IO/no_global_paths.json
expect 2 "io paths: capture register without a strobe path" python3 tools/io_paths.py \
    --paths $IO/no_clock_arrival_paths.json

# placement_png on hand-written designs
expect 0 "placement: small design" python3 tools/placement_png.py $CROSS/logic_routed.json "$WORK/small.png"
expect 2 "placement: unplaced cell" python3 tools/placement_png.py $CROSS/unplaced_routed.json "$WORK/unplaced.png"
PLACE=$CASES/placement
expect 0 "placement: units and table" python3 tools/placement_png.py $PLACE/units_routed.json "$WORK/units.png" \
    --table "$WORK/units.rst" --run standin --commit 0000000 --seed 1
contains "placement: split carry cell counted with the trackers" "$WORK/units.rst" \
    '^   trackers, "1", "1", "0", "0", "0", 40.0 %, "X10 to X10, Y60 to Y60"'
contains "placement: lane pin in the left capture" "$WORK/units.rst" '^   left capture, '
contains "placement: PLL site listed" "$WORK/units.rst" '"clocks.pll", EHXPLLL, X1/Y4/EHXPLL_UL'
expect 2 "placement: no placed cells" python3 tools/placement_png.py $PLACE/empty_routed.json "$WORK/empty.png"
expect 2 "placement: table without its run" python3 tools/placement_png.py $PLACE/units_routed.json \
    "$WORK/units.png" --table "$WORK/units.rst"

# flow targets on the stand-in design
FLOW_BUILD=$WORK/standin
RTL="$STANDIN/standin_capture.sv $STANDIN/standin_line_ram.sv $STANDIN/standin_mac.sv $STANDIN/standin_pll.sv"
RTL="$RTL $STANDIN/standin_sync2.sv $STANDIN/standin_top.sv"
# the stand-in uses its own seed, so the committed seed of the full design does not move its paths
STANDIN_SEED=1
flow() {
    make -s -f flow/make.inc TOP=standin_top LPF=$STANDIN/standin.lpf CROSSINGS=$STANDIN/crossings.txt \
        SEED=$STANDIN_SEED FLOW_BUILD=$FLOW_BUILD RTL_FILES="$RTL" "$@"
}
expect 0 "flow: synth" flow synth
expect 0 "flow: gate-level netlist written" test -s $FLOW_BUILD/synth/standin_top_netlist.v
expect 0 "flow: check-clocks" flow check-clocks
expect 0 "flow: pnr" flow pnr
expect 0 "flow: pack with another thread count" capture "$WORK/standin_threads.txt" flow pack PNR_THREADS=1
expect 1 "flow: another thread count did not rerun pnr" grep -q "stage pnr-seed.*running" "$WORK/standin_threads.txt"
expect 0 "flow: timing-report" capture "$WORK/standin_timing.txt" flow timing-report
contains "flow: core_clk reported" "$WORK/standin_timing.txt" "^core_clk .* 50.00"
contains "flow: fwd_clk reported" "$WORK/standin_timing.txt" "^fwd_clk .* 50.00"
expect 0 "flow: crossings" capture "$WORK/standin_crossings.txt" flow crossings
contains "flow: synchronizer crossing found" "$WORK/standin_crossings.txt" "^row_toggle .* sync  *1 "
contains "flow: dual-clock RAM found" "$WORK/standin_crossings.txt" "^line_ram .* bram  *1 "
expect 0 "flow: hold" capture "$WORK/standin_hold.txt" flow hold
contains "flow: hold met" "$WORK/standin_hold.txt" "^hold met"
expect 2 "flow: io paths of a design without the HyperRAM pins" python3 tools/io_paths.py \
    $FLOW_BUILD/pnr-seed$STANDIN_SEED/standin_top_routed.json
expect 0 "flow: placement-png" flow placement-png
PNG=$FLOW_BUILD/placement-png/standin_top_placement.png
expect 0 "flow: PNG under 200 kB" test "$(stat -c %s $PNG)" -lt 204800
expect 0 "flow: PNG signature and width" python3 -c "
import struct, sys
data = open('$PNG', 'rb').read(24)
width, height = struct.unpack('>II', data[16:24])
sys.exit(0 if data[:8] == b'\x89PNG\r\n\x1a\n' and width <= 800 and height <= 800 else 1)"
expect 0 "flow: pack" flow pack
expect 0 "flow: bitstream written" test -s $FLOW_BUILD/pack/standin_top.bit
expect 0 "flow: ooc-standin_mac" capture "$WORK/standin_ooc.txt" flow ooc-standin_mac
contains "flow: out-of-context Fmax" "$WORK/standin_ooc.txt" "^clk .* 67.00"

# a fresh checkout gives new dates but the same content
touch $STANDIN/* flow/* tools/*.py
expect 0 "flow: rerun after new dates" capture "$WORK/standin_rerun.txt" flow pack crossings
expect 1 "flow: nothing rebuilt after new dates" grep -q "running" "$WORK/standin_rerun.txt"

# failing stand-in cases
expect 0 "flow: synth of the gated-clock variant" make -s -f flow/make.inc TOP=standin_bad_top \
    FLOW_BUILD=$WORK/bad RTL_FILES="$RTL $STANDIN/standin_bad_top.sv" synth
expect 1 "flow: check_clocks on the gated-clock variant" python3 tools/check_clocks.py \
    $WORK/bad/synth/standin_bad_top.json --top standin_bad_top
expect nonzero "flow: check-clocks target fails on the gated-clock variant" make -s -f flow/make.inc \
    TOP=standin_bad_top FLOW_BUILD=$WORK/bad RTL_FILES="$RTL $STANDIN/standin_bad_top.sv" check-clocks
contains "flow: gated clock named" "$WORK/bad/check-clocks/check_clocks.txt" "net gated_clk driven by .*LUT4"
contains "flow: divided clock named" "$WORK/bad/check-clocks/check_clocks.txt" "net divided_clk driven by .*TRELLIS_FF"
grep -v "^row_toggle" $STANDIN/crossings.txt > "$WORK/crossings_unlisted.txt"
expect 1 "flow: unlisted synchronizer crossing" python3 tools/check_crossings.py \
    $FLOW_BUILD/pnr-seed$STANDIN_SEED/standin_top_routed.json $FLOW_BUILD/pnr-seed$STANDIN_SEED/report.json "$WORK/crossings_unlisted.txt"
sed 's/^\(row_toggle .*\) 2\.0 /\1 0.1 /' $STANDIN/crossings.txt > "$WORK/crossings_tight.txt"
expect 1 "flow: synchronizer over a 0.1 ns bound" python3 tools/check_crossings.py \
    $FLOW_BUILD/pnr-seed$STANDIN_SEED/standin_top_routed.json $FLOW_BUILD/pnr-seed$STANDIN_SEED/report.json "$WORK/crossings_tight.txt"
expect nonzero "flow: missing RTL_FILES" make -s -f flow/make.inc FLOW_BUILD=$WORK/empty synth

echo "log: $LOG"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
