# Planted bugs

Each row of table.csv plants one fault in a copy of the tree, and `make mutants` fails unless the check of the row's area catches every listed fault. The faults come from a fixed list of operators, applied by tools/mutate.py to lines that it draws at random from a pool of design and constraint files.

| Operator | Pool | Fault |
|---|---|---|
| swap-operator | RTL | the first of `+`, `-`, `>=`, `<`, `==`, `!=`, `&` and `\|` found on the line, tried in this order, becomes its counterpart |
| off-by-one | RTL | the first bare decimal literal of an assignment grows by one |
| invert-condition | RTL | the condition of an `if` is negated |
| constraint-frequency | constraints | a FREQUENCY line is halved |
| constraint-standard | constraints | an IO_TYPE moves to another standard |

The RTL pool covers the core datapath, the output link and every module of rtl/bridge and rtl/host. The packages are left out, because the testbenches import the same constants as the design and cannot see a change in them.

## Checks

The first matching row gives the make target that must fail on a row's fault.

| Files | Target |
|---|---|
| constraints/ | check-constraints |
| bf_tracker, bf_loader, bf_delay_line, bf_track_array, bf_tx_term, rtl/tech/ | unit-track |
| bf_decimator, bf_comb, bf_apodizer, bf_comp_filter, bf_out_format, bf_backend | unit-backend |
| rtl/bridge/bf_link_tx.sv | unit-link |
| bf_capture_side, bf_right_fifo, bf_lane_align, bf_training | capture-smoke with CAPTURE_BENCHES=tb_capture |
| other rtl/bridge files | capture-smoke with CAPTURE_BENCHES='tb_monitor tb_replay' |
| rtl/host/ | host-smoke |

The capture bench is the only one that drives lanes, the right-to-left FIFO and the training, and it takes most of the time of capture-smoke, so the other bridge files are checked by the monitor and replay benches alone. A row that no check catches stays in the table, and a test that catches it is added.

## Drawing

A draw appends rows and never edits the table. The seed, the folders drawn from, the files left out and the commit go into draws.csv, so a draw can be repeated from that commit. The draw stops if a pool file differs from the last commit, because the same seed then gives other lines.

    python3 tools/mutate.py draw --count 4 --seed SEED --under rtl/bridge rtl/host --exclude rtl/bridge/bf_link_tx.sv

With `--under`, rows are drawn from each folder in turn, each with an operator picked at random among those of its pool. `--exclude` leaves pool files or folders out, for example a file that an earlier draw already covers, and stops the draw if it names no pool file. Without `--under`, the first row takes a constraints operator and the others any operator. Row numbers are never reused, also for a row that has left the table, because draws.csv keeps them. Rows M01 to M08 were drawn before draws.csv was kept. M07 and M08 were drawn with seed 2026.

## Running

`make mutants` runs every row, four side by side (MUTANT_JOBS), and `tools/mutate.py run --only M09 M10` runs the named ones. Each row is planted in its own copy of the tree under BUILD/mutants. A row's line is found by its original text, so a line that has only moved keeps its row, and the line number in the table is where the line was drawn. A design fault is first elaborated with `make elaborate` (Icarus, whole design), so a fault that does not build is never counted as caught.

| Verdict | Meaning | Run |
|---|---|---|
| caught | the area check failed | passes |
| MISSED, NO CHECK | the area check passed, or no check matches the file | fails |
| LINE GONE, NOT UNIQUE | the drawn line is no longer found exactly once | fails |
| DOES NOT ELABORATE | the fault breaks the build | fails |
| equivalent | status column set to equivalent, not run | passes |

A row leaves the table only when its line is gone or its fault does not elaborate, in a commit of its own. A fault shown to be equivalent stays listed with status equivalent, and another row is drawn.
