# sardana-ips

FPGA image of a four-port gigabit anti-malware gateway on a Lattice
LFE5U-85F-8 in the CABGA554 package. The gateway bridges two pairs of RGMII
copper ports, scans the payload of every flow at line rate for hex signatures
with bounded and unbounded gaps, and blocks the rest of a flow once one
matches. The host loads the signature tables and reads match events over SPI.
Two external 1M x 36 pipelined synchronous SRAMs hold the partial-match state.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `gw_pkg.sv` (stream and table types), `lib/` (synchronizers, FIFOs, RAM), one folder per unit, `top/` (pins, PLLs, resets) |
| `model/gwmodel/` | bit-exact reference model, signature compiler and case generator (Python) |
| `model/murphi/` | Murphi models of the hit-path messages and the chaining pipeline |
| `tb/` | unit testbenches (`tb/unit/*`), top-level testbench and scenario runner (`tb/top`, `tb/run_scenarios.py`), primitive models |
| `tests/` | model tests, test cases (`tests/cases`), planted-fault table (`tests/faults`) |
| `constraints/`, `flow/`, `tools/` | generated LPF, synthesis script, pin plan, report and picture scripts |
| `doc/` | specification, interface, rates, clocks, unit documents, design review |
| `runs/` | records of the runs that decided something |

## Commands

The test command that CI runs (`.ci/run`) is

    make ci

It checks the pin plan, runs the stamp arithmetic check, lints the RTL, runs
the model self-check and tests, runs the short top-level scenarios under
Verilator, synthesizes the whole design with Yosys and packs it with
nextpnr-ecp5, printing the LUT and block RAM use.

Full-size runs are make targets outside CI:

| Target | Runs |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on one seed, with the report, the placement picture and the exit status |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make bit` | the bitstream of the committed seed |
| `make model` | both Murphi models with rumur (Debian package `rumur`) |
| `make coverage` | line coverage of the RTL over the CI scenarios (Verilator), failing below 90% |
| `make gate-smoke` | one scenario on the synthesized netlist in Verilator |
| `make four-state` | one scenario from power-up in Icarus, every output pin checked for an unknown value after reset |
| `make release` | everything above from a clean checkout |

`build/` is a symbolic link to a folder under `/var/cache` on the development
machine and a plain folder elsewhere. Each stage reruns only when the content
of its inputs changes (`tools/stage.py`).

## Status

Figures below come from the commit and run named in each row. A target that
is not met stays in the table as not met, and every open item is also in the
known-issues list.

| Item | Target | Status | Figure | Source |
|---|---|---|---|---|
| Units at full size | all units of the architecture, 4 lanes, 2,048 signatures, 4,096 fragments, 1,024 slots per lane, 2 x 1M x 36 SRAM | built | every unit in `rtl/` | commit 0c602ef |
| Synthesis of the whole design | synthesizes and packs for LFE5U-85F-8 CABGA554 | met | 37,632 LUT4 + 4,364 CCU2C (46,360 LUTs against the 52,700 estimate), 1,950 DPR16X4, 37,441 FF, 164 of 208 DP16KD, no multipliers; packed 61,714 of 83,640 TRELLIS_COMB | `.ci/run` (make synth pack) on commit 6cacd23 |
| Pins | every port on its pin and bank with its I/O standard | met | 182 pins, banks 0/1 SRAM A, 4/3 SRAM B, 7/2 PHYs at 2.5 V, 6 host | `tools/pinplan.py`, `doc/pin_table.rst` |
| Hand-off plans | pin and bank plan, clock and reset plan, floorplan | written | `doc/pin_table.rst`, `doc/clocks.rst`, `doc/floorplan.rst` with `flow/floorplan.py` | |
| Clocks on the whole device | 80/90/125/50 MHz and 125 MHz receive clocks, setup and hold | not met | commit 6cacd23, seed 1: every clock met but chain_clk (77.4 MHz); seed 2: chain_clk 89.8, scan_clk 76.3, the rest met; with the MAC floorplan at 39e6983 scan_clk 74.9 to 78.0 and chain_clk 81.4 to 89.3 on three seeds; tx_clk, host_clk and every clock crossing met on every seed; hold unchecked (not reported by nextpnr) | `runs/pnr-07-router-buffers` (earlier: `runs/pnr-06-six-seeds`, `pnr-05`, `pnr-04`) |
| Out-of-context unit timing | a third faster than each clock | met | MAC 180-192/177-197/143-145 MHz (receive, transmit, scan clocks, seeds 1 to 4, commit 6da54b5), scanner 171, verifier 112, parser 112.5, verdict 148.1 (commit 79a9481), host 95/141/300/329 MHz, router 143.4/151.0 (commit 6cacd23), chaining unit 129.8 MHz against 120 (commit 1f99d0e) | unit documents, `doc/chain.rst` |
| Reference model and compiler | bit-exact semantics and table images | met | 213 model tests pass, 1 listed expected failure | `make test-model` |
| Top-level scenarios (CI set) | match the model on every unflagged flow | met | 17 of 17 pass in Verilator, no listed miss; the 16 that predate drift_short also pass in Icarus (commit 551fe06, `runs/sim-icarus-ci.rst`) | `.ci/run` on commit 6cacd23 |
| CI on a clean checkout | `.ci/run` with an empty HOME, about 20 minutes, under 180 | met | exit 0 in 19 min 16 s, with eleven place-and-route runs sharing the machine | `.ci/run` on a clean clone of commit 6cacd23 |
| Stamp and sweep arithmetic | exact against unbounded offsets | met at reduced width | 13.7 M exhaustive positions, 0.56 M simulated reads, 5 planted faults caught | `make stamp-check` |
| Message model (rumur) | no error, under 5 minutes | met at 1 lane, 1 slot | 4,678,998 states in 7 s | `runs/model-messages.rst` |
| Pipeline model (rumur) | no error, under 5 minutes | met | 24,921,389 states in 54 s with deadlock detection on; the drain (liveness) check passes on the smallest traffic budget only | `make model`, `runs/model-pipeline.rst` |
| Planted faults in CI | at least 3 caught, one in constraints | met | F001 (pin), F005, F006, F009 caught; F008 equivalent; release row F011 caught by the MAC testbench's stalled-parser clock-loss case | `make faults`, `tools/faults.py run --ids F011` |
| Stated hit rate with no flag | 1 confirmed hit per 9 line bytes, no flagged flow | open | reference_rate (10,000 frames) and full_table pass with no flag at commit b8e0914; rate_hot (8,000 frames, hot signature), drift_long (1,600 frames) and epochs (600 frames) at e7c6cf8; stash_churn not built, and the queueing analysis predicts rare router queue overflows | `run_scenarios.py --set full` |
| Forwarding latency | 2 µs beyond the frame time | met in simulation | met in all 17 CI scenarios (at most 1,288 ns past a free port; drift_short with 64- and 594-byte frames at 200 ppm at 1.12 µs); the queueing model of the transmit lag gives at most 1.86 µs at every frame size at 200 ppm | `make sim`, `tools/queue_model.py drift`, commit 79a9481 |
| Line coverage, gate-level smoke test, four-state run | 90% lines, smoke test on the netlist, no unknown control output | met | 95.5% of RTL lines (2,763 of 2,893) over the 16 CI scenarios at commit 4600d0a; min_max_frames passes on the synthesized netlist in Verilator (2,290 s) and from power-up in Icarus with no unknown value on any output pin in 1,093,022 checks (2,208 s), at commit 589ac55 | `make coverage gate-smoke four-state`, `doc/verification.rst` |
| Field upgrade (offset-anchored signatures) | multiboot image beside the golden one | not started | | known issues |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. **Counting during a host reset.** A host reset ends the session and holds
   the counters in reset, so frames that pass unscanned during the reset
   (5.12 µs for a RESET write) are not counted, and the flag and event
   reports made meanwhile are dropped by the verdict units, as the
   specification states for the host_clk reset.
2. **Scan and chain reset boundaries.** At the end of a chain_clk reset the
   session has ended, so no hit is offered to the chaining units in their
   first clock, and at the end of a scan_clk reset the receive MACs wait for
   the next preamble, so no beat is offered to the parsers in theirs. The
   reset_scan and reset_chain scenarios check that traffic is running at the
   boundary, not that a transfer lands in that clock. The requirement of an
   access in the first cycle after each reset is met for the tx_clk and
   host_clk resets only.
3. **Pipeline model liveness.** The drain check of liveness passes on the
   smallest traffic budget (575,943 states); on the larger budgets it reaches
   the 300 s limit with millions of states left to prove. The model leaves out
   stamps and uses two lanes, two entries and two-cycle latencies
   (`runs/model-pipeline.rst`).
4. **Chaining unit size.** The unit reaches 129.8 MHz out of context against
   120 MHz (commit 1f99d0e) but uses 6,271 LUT4 against its 4,680 estimate and
   11 block RAMs against about 10. Its worst paths keep about 0.6 ns of
   margin. The two-deep forward of repeated gap-table writes is exercised only
   by the unit testbench's normal table loads.
5. **Whole-device timing.** No seed meets every clock. At commit 6cacd23
   seed 1 meets all but chain_clk (77.4 MHz against 90) and seed 2 reaches
   chain_clk 89.8 and scan_clk 76.3 against 80 (`runs/pnr-07-router-buffers`).
   Every worst path is 1.7 to 3.0 ns of cells and 9 to 11 ns of wire at 73%
   of the logic cells: inside chaining unit B (D1 grant into the table's
   early match, C1 target way into the L1 tests) and in scan_clk units that
   differ from seed to seed. The MAC floorplan (`flow/floorplan.py`) raised
   scan_clk on three seeds of 39e6983 but not on three seeds of 6cacd23, so it
   is an option of the flow and not its default. Hold is not reported by nextpnr-ecp5 0.11.1 and is
   unchecked. Routing did not converge on some seeds (one of eleven in the
   last runs) and such seeds were stopped.
6. **Split fragments (second review, R2).** A fragment split across two frames
   of a flow is never found. The fix (scanning each flow's last 31 bytes ahead
   of its next frame) needs about 56 block RAMs against 44 free. The model test
   `test_fragment_across_frames` is an expected failure.
7. **Stash capacity (second review, R5).** A flow with more than 512 live
   signatures, or many flows with about 24 each, overflows the stash at the
   permitted hit rate and is flagged. The planned SRAM overflow table is not
   built.
8. **Scheduler efficiency and deadline.** The queueing analysis
   (`doc/rates.rst`) shows about 3 in 10^4 minimum frames passing the verdict
   deadline even with a 32-place in-flight table and paced sweeps, 20% with
   the unit as built, and that the architecture's 80% efficiency is not
   enough at minimum frames. Sweeps cost about 4 M accesses/s per SRAM
   against the 1.6 M the architecture assumed.
9. **Transmit lag model.** ``backlog_high`` follows a model of the transmit
    line kept in the verdict lane, which assumes that the MAC sends every
    word at line rate. After a transmit reset, an underrun or a fifth pending
    frame end the lag is misjudged until the line goes idle, and a wait behind
    a predecessor held to its deadline counts as lag, so the short gap can
    come on briefly with no offset.
10. **Full-length runs.** rate_hot, drift_long and epochs pass with no flag
    at commit e7c6cf8, and reference_rate and full_table at b8e0914. At
    e7c6cf8 reference_rate flagged one flow with QUEUE_OVERFLOW when router
    lane 0's hit FIFO to a chaining unit overflowed once in 10,000 frames,
    which the queueing figures of `doc/router.rst` allow at 77% load (about
    3 in 10^4 hits); after the chaining unit's retiming the same run passes,
    which shows the margin is thin rather than that the overflow cannot
    recur. stash_churn is not built (design review finding 5).
11. **Limits of the release checks.** Verilator marks only statements in
    procedural blocks, so eight RTL files have no line points, and the lines
    left uncovered are the slot sweeps and idle timers, chain stash ways, late
    verdict matches, drops at full queues and MAC error paths. The gate-level
    and four-state checks each run one scenario; the netlist for simulation
    keeps seven nets the testbench watches (93 LUT4 and 264 flip-flops more)
    and uses a DP16KD model written from how Yosys wires the cell, whose
    placement of 1- to 4-bit words in a row is assumed.
12. **Field upgrade** (offset-anchored signatures as a multiboot image beside
    the golden one) is not started.
13. **Receive clock that returns at once.** If a receive clock returns within
    about 40 ns of being declared lost while RX_DV is low, the cut frame can
    still close with a bad FCS instead of truncated; the domain is reset as
    required. Not simulated (`doc/mac.rst`, Limitations).
14. **Protocol rules not yet checked in RTL.** The rules that the message model
    fixed (specification, Hit-path protocol rules) were stated after the
    parser and verdict units were written. The parser holds a closing flow's
    slot for 512 clocks instead of until its DONE beats (rule 1). The verdict
    unit blocks a flow at the decision of the frame that holds the match
    (rule 3), as read in the RTL, but no testbench case holds an older frame
    of the flow waiting for the other unit's DONE when the MATCH arrives.
15. **LUT use per unit above the estimates.** Verifier 7,210 LUT4 against
    2,400 (32-byte alignment for two lanes alone needs 2,560), host 4,109
    against 2,500, parser 4,148 against 2,500, verdict 2,664 cells against
    1,500. The whole design stays under the 52,700 total.
16. **Parser event queues.** Block, flag and sweep-done requests to the parser
    are queued 16 deep per lane and lost silently beyond that.
17. **Sessions.** Flows that span the end of a scan session restart as new
    flows and are not flagged one by one; the unscanned and session counters
    show the boundary.
18. **DEADLINE default.** The host bus resets DEADLINE to 128 scan clocks
    against the 100 derived from the latency budget.
19. **Board reset pin and sweep threshold in CI.** The board reset pin is used
    only at power-up, and no CI case reuses a slot past its 768-advance sweep.
