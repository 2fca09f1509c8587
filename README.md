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

It checks the pin plan, runs the stamp arithmetic check with its planted
faults, lints the RTL, runs the model self-check and tests, runs the unit
reset-boundary testbenches, runs the short top-level scenarios under
Verilator, synthesizes the whole design with Yosys and packs it with
nextpnr-ecp5, printing the LUT and block RAM use, and runs the planted-fault
checks.

Full-size runs are make targets outside CI:

| Target | Runs |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on one seed, with the report, the placement picture, the hold check and the exit status |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make bit` | the bitstream of the committed seed |
| `make model` | the three Murphi models with rumur (Debian package `rumur`) |
| `make full-runs` | every scenario of set full in Verilator, written up as a record in `runs/` |
| `make hold-check-selftest` | the hold check on its planted and clean test designs |
| `make report-selftest` | the place-and-route report on a small routed design with an SCLK crossing, passing on planned clocks and failing off them |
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
| Units at full size | all units of the architecture and its revision, 4 lanes, 2,048 signatures, 4,096 fragments, 2 x 1M x 36 SRAM | built but one part | every unit in `rtl/`, with the carried bytes, flow serials, 512-set stash, 32-place chaining table, paced and write-only sweeps, read skip, late frames, the SRAM overflow engine and the receive-path overload handling with the dropped-frame stub; the engine does not yet free ways of ended flows by serial (known issue 1) | commit 27b74ee |
| Synthesis of the whole design | synthesizes and packs for LFE5U-85F-8 CABGA554 | met, LUTs above the estimate | 50,889 LUT4 + 5,133 CCU2C (61,155 LUTs against the 52,700 estimate), 2,479 DPR16X4, 44,564 FF, 206 of 208 DP16KD, no multipliers; packed 80,241 of 83,640 TRELLIS_COMB (95.9 %) | `make synth pack` on commit 27b74ee |
| Pins | every port on its pin and bank with its I/O standard | met | 182 pins, banks 0/1 SRAM A, 4/3 SRAM B, 7/2 PHYs at 2.5 V, 6 host with SCLK on PCLKT6_0 | `tools/pinplan.py`, `doc/pin_table.rst` |
| Hand-off plans | pin and bank plan, clock and reset plan, floorplan | written | `doc/pin_table.rst`, `doc/clocks.rst`, `doc/floorplan.rst` with `flow/floorplan.py` | |
| Clocks on the whole device | 80/90/125/50 MHz, 125 MHz receive clocks and SCLK at 50 MHz, setup and hold, on the committed seed and one of three others | not met | commit 27b74ee, seeds 1 to 4: 95.9 % of the logic cells; every seed placed, router2 overuse fell to 34,476 to 49,251 by the sixth or seventh iteration and then grew, runs stopped after 17 to 25 iterations; placer estimates scan_clk 28 to 42 MHz and chain_clk 40 to 72 MHz; no routed figure; the last routed design, 6cacd23, met every clock on seed 1 but chain_clk (77.4 MHz) | `runs/pnr-10-area` (earlier: `runs/pnr-09-fixes`, `runs/pnr-08-revised`, `runs/pnr-07-router-buffers`) |
| Out-of-context unit timing | a third faster than each clock | met but the chaining unit | chaining unit 96.2 to 105.4 MHz against 120 over seeds 1 to 8 (commit 3968ed1); verifier 115.2 to 130.2 over seeds 1 to 8 and scanner 168.0 to 173.9 (3658c61); host 99.7 (host_clk) and 136.4 (SCLK) on seed 1 (dfe691e); router 136.6 to 148.4 (scan) and 174.7 to 185.5 (chain) over seeds 1 to 4 (dd61ffa); PARSER_OOC; verdict 132.5 (seed 1); MAC 194.9 to 215.1 / 174.9 to 212.4 / 144.4 to 150.8 (receive, transmit, scan) | unit documents and the commits named |
| SPI timing at 50 MHz | every figure of the interface met with the assumed host and board | met, thin | MISO valid 1.27 ns before the host samples, MOSI setup 3.68 ns and hold 10.57 ns of margin, from the routed delays of the SPI cells (host and board figures assumed) | `doc/rates.rst` (External interface timing) |
| Hold | reported on every seed | check built, no routed seed of the revised design | `tools/hold_check.py` fails the planted design (-6.97 ns) and passes its clean twin (+0.39 ns); `make report-selftest` writes hold on a routed design with an SCLK crossing whether or not its clocks pass | `runs/hold-check.rst`, `runs/signoff-gates.rst` |
| Sign-off gates | the release fails on a missed clock, on the seed rule and on a failed full-length scenario | met | the report plans SCLK, leaves a verdict per seed and fails the seed set without the committed seed and one other; `make full-runs` fails after writing its record (it failed on the three scenarios below) | `runs/signoff-gates.rst`, `runs/full-09.rst` |
| Reference model and compiler | bit-exact semantics and table images | met | 364 model and testbench-tool tests pass, no expected failure | `.ci/run` on commit 27b74ee |
| Top-level scenarios (CI set) | match the model on every unflagged flow | met | 32 of 32 pass in Verilator, among them the regression cases of the next gap, the FIN hold, the block and flag handover, the transmit reset, overload and late_runts; every flow that is not flagged is compared | `.ci/run` on commit 27b74ee |
| Reset boundaries | each reset alone in mid-traffic and an access in the first clock after it, on every unit port | met but one listed miss | 170 checks in 9 unit testbenches pass but `mac.tx.scan_rst.count` | `.ci/run` on commit 27b74ee |
| CI on a clean checkout | `.ci/run` with an empty HOME, about 20 minutes, under 180 | met | exit 0 in 10 min 55 s with four place-and-route runs sharing the machine; 32 of 32 CI scenarios, 170 reset-boundary checks, planted faults F001, F005, F006 and F009 caught | `.ci/run` on a clean clone of commit 27b74ee with an empty HOME |
| Stamp and sweep arithmetic | exact against unbounded offsets | met at reduced width | exhaustive and simulated reads with carried bytes and late live sweeps, 6 planted faults caught; the queueing model's settings check fails on 11 planted settings | `make stamp-check` |
| Message model (rumur) | no error, under 5 minutes | met at 1 lane, 1 slot | 4,678,998 states in 7 s | `make model` on commit 27b74ee (rumur v2025.02.02), `runs/model-messages.rst` |
| Pipeline models (rumur) | no error, under 5 minutes | met | pipeline 24,921,389 states in 46 s; overflow engine, read skip and write-only sweeps 14,106,838 states in 20 s; 8 planted faults caught at fdcc84f and not rerun (`runs/model-pipeline.rst`) | `make model` on commit 27b74ee (rumur v2025.02.02) |
| Planted faults in CI | at least 3 caught, one in constraints | met | F001 (pin), F005, F006, F009 caught; F008 equivalent; release row F011 caught | `make faults` |
| Stated hit rate with no flag | 1 confirmed hit per 9 line bytes, no flagged flow, on every profile | not met | 45 of 48 full-length scenarios pass, among them minimum (214,400 frames), maximum, reference_rate, live_2048, rate_hot, skew, hot and late_runts; flows_24 and stash_churn drop 8 and 5 hits (known issue 1), minimum_tcp overloads the verifiers (known issue 2); no scenario drops a frame at the receive path; the queueing model drops no hit on any profile | `runs/full-10.rst` (commit c75083c), `doc/rates.rst` |
| Late frames | counted, no flag at the stated rate with FLAG_POLICY clear | met where the runs pass | RTL: minimum 1,397 late frames of 214,400 and no flag, 0 in the other passing rate profiles; model: reference 8.8 in 10^3, skew 1.5 in 10^2, minimum-tcp 3.7 in 10^4 to 5.6 in 10^3, minimum, maximum and hot none | `runs/full-10.rst`, `doc/rates.rst` |
| Forwarding latency | 2 µs beyond the frame time | met in simulation where the runs pass | at most 1,512 ns past a busy port in every passing run (overload, one hit per 1.3 line bytes) | `runs/full-10.rst` |
| Line coverage, gate-level smoke test, four-state run | 90% lines, smoke test on the netlist, no unknown control output | met | 96.8 % of lines over the CI set; min_max_frames passes on the synthesized netlist in Verilator; from power-up in Icarus no output pin is unknown from 12.428 µs on (1,003,787 checks) | `make coverage gate-smoke four-state` on commit 27b74ee |
| Field upgrade (offset-anchored signatures) | multiboot image beside the golden one | not started | | known issues |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. **Overflow engine (R5).** The engine is built (commit 2f28c31) and
   overflow_flow passes, but it does not free the stash ways of ended flows of
   other slots by their serial, which design review finding C2 asks of it, so
   more states go to the engine than it serves at the stated rate:
   flows_24 and stash_churn drop 8 and 5 hits at the router with the
   in-flight table at 30 of 32 (`runs/full-09.rst`; 647 and 1,855 STASH_FULL
   before the engine). The chaining unit reaches 99.3 MHz out of context
   against 120 (seed 1, 91.1 to 104.0 over the seeds tried), on paths from
   the engine's phase through the scheduler's pause.
2. **Verifier rate with carried bytes.** At 64-byte frames of continuing TCP
   flows at the stated rate (minimum_tcp) the verifiers walk the fragments of
   the carried anchors again and drop candidates: 94,594 QUEUE_OVERFLOW flags
   and 59,363 late frames (`runs/full-09.rst`). The queueing model counts
   each hit once and misses this; the carry's cost at the verifier is not in
   the rate budget.
3. **Late matches that break one event per flow or block another flow.**
   When two late frames of one flow both hold matches and the later one's
   MATCH blocks the flow first, the earlier frame's MATCH raises no LATE
   flag (verdict unit case `late_match_after_block`, a listed miss). Two late
   matches in different frames of one flow, with a block of another flow
   between them, can write a second event for the flow. A late MATCH that
   reaches the verdict unit more than 512 scan clocks after its flow ended
   names a slot that a new flow may hold, and blocks that flow. The last two
   were found by reading the verdict unit and have no test.
4. **LUTs above the estimate.** 61,155 LUTs against the customer's 52,700
   (commit 27b74ee), packed into 80,241 of the device's 83,640 logic cells
   (95.9 %). The revision cost 11,800 LUTs against the 2,300 of its review,
   mostly the parser's carry window, the chaining unit's larger table and
   its timing stages, the overflow engine and the verdict unit's late
   records. From dc06c15 to 27b74ee the total fell by 2,588 LUTs, with the
   area changes of the router, host bus, verifier, scanner and chaining unit
   and the dropped-frame stub between them (`doc/spec.rst`, Resources).
5. **Whole-device timing.** The design does not route: at 27b74ee it fills
   95.9 % of the logic cells, and router2's overuse grows again from its
   sixth or seventh iteration on all four seeds (`runs/pnr-10-area`; 98 %
   at 475aff7 in `runs/pnr-09-fixes` did not route either). No routed clock,
   hold or bitstream figure exists for the revised design. The last routed
   design (6cacd23, 73 % of the cells, `runs/pnr-07-router-buffers`) met
   every clock but chain_clk on seed 1.
6. **Overload of the receive path.** A frame that the parser drops whole
   for the receive backlog leaves as an empty frame with its own sequence
   number and lookup, and its flow is flagged QUEUE_OVERFLOW
   (specification, Receive-path overload). One such stub waits at a time,
   and the next frame is held at its first beat meanwhile, so a backlog that
   overflows again in that time is left to the MAC, whose receive FIFO then
   drops frames whole, uncounted and unflagged. At lasting overload of the
   flow tracker long frames are dropped before short ones, and the 2 µs
   bound does not hold under overload. No top-level scenario drops a frame
   at the receive path (`runs/full-10.rst`), so the stub is exercised by the
   parser and verdict unit testbenches alone. The scenario ``late_runts``
   allows every flow to be flagged, so it does not show how many frames the
   design keeps.
7. **Renew across a cut.** The order of hits at a cut between frames follows
   the frames, so the renew rule can keep a different end than inside one
   frame: A{0-10}B with B = b1 b2 b3 b4 A b9 matches in one frame and at every
   cut but one, which a sender can choose. The model applies the same rule.
8. **Flows beyond 2^32 bytes.** The flow offset wraps, which shortens the
   carry once per wrap.
9. **Slot-table capacity.** The eight reserved slots of each lane cut the
    flows that fit before the first miss from 904 to 891 in the median with
    random hashes (parser document).
10. **MAC count at a scan reset.** A frame that a scan reset cuts on the wire
    is not counted lost (listed miss `mac.tx.scan_rst.count`), because the
    MAC's counters share that reset.
11. **SPI margins.** MISO is valid 1.27 ns before the host samples at 50 MHz
    with assumed host and board figures, and nextpnr's zero-delay global
    clock model may hide SCLK insertion delay.
12. **Transmit lag model.** ``backlog_high`` follows a model of the transmit
    line kept in the verdict lane, which assumes that the MAC sends every
    word at line rate. After a transmit reset, an underrun or a fifth pending
    frame end the lag is misjudged until the line goes idle.
13. **Limits of the release checks.** Verilator marks only statements in
    procedural blocks. The pipeline model does not model the next gap that
    travels with a forwarded state.
14. **Field upgrade** (offset-anchored signatures as a multiboot image beside
    the golden one) is not started.
15. **Receive clock that returns at once.** If a receive clock returns within
    about 40 ns of being declared lost while RX_DV is low, the cut frame can
    still close with a bad FCS instead of truncated. Not simulated
    (`doc/mac.rst`, Limitations).
16. **Protocol rule 1.** The parser holds a closing flow's slot for 512 clocks
    instead of until its DONE beats.
17. **Counting during a host reset.** Frames that pass unscanned during a host
    reset are not counted, and reports made meanwhile are dropped, as the
    specification states.
18. **Parser event queues.** Block, flag and sweep-done requests to the parser
    are queued 16 deep per lane and lost silently beyond that.
19. **Sessions.** Flows that span the end of a scan session restart as new
    flows and are not flagged one by one.
20. **Pipeline model liveness.** The drain check of liveness passes on the
    smallest traffic budget only; the models leave out stamps
    (`runs/model-pipeline.rst`).
21. **Hold after FIN or RST.** The pin bound of the hold (a gap below 4 µs
    keeps a frame in its flow, above 8 µs starts a new one) is derived from
    the engine's priorities and not measured, and test traffic keeps out of
    the band between. The closing entry's 11-bit clock count could alias
    after 2,048 clocks of a starved engine, and a one-frame flow's
    pseudo-hash that collides with a held flow's hash joins it.
22. **Transmit reset.** Frames behind a frame cut by a tx reset wait until
    the rest of the cut frame has been dropped at one word per scan clock,
    up to 9.6 µs after the reset starts for a full-size frame, and count
    their 2 µs from then. The buffer derivation assumes one reset at a time
    and holds up to DEADLINE 230. The sent count and the last byte are held
    by two flops on the same asynchronous reset, and a reset inside their
    recovery window is not simulated.
23. **Block and flag handover.** The exact handover relies on the verdict
    lane's pulse registers and the flow tracker's frame-info register being
    wired to each other with no stage between, which no top-level assertion
    guards. Both sides compare the slot alone, so a pulse meant for an
    earlier flow of the slot marks its current flow, which the 512-clock
    hold limits.
24. **Sweeps.** After a burst that overflows a lane's due queue of 16, the
    idle scan frees held slots at about one per tick, since it sends only
    while the lane has no sweep out (43 to 44 slots per lane still held at
    the end of a 60 ms burst in the queueing model). The flow tracker starts
    a live sweep only when S - F reaches 512, not also at the slot's release
    point as the specification's Sweeps section describes, so entries of
    earlier flows can lie up to about 1,280 stamps behind the slot's stamp
    against the 1,024 that the stamp rules assume. This was found by reading
    the flow tracker; such entries should still read as empty by rule 1, but
    neither the stamp check nor a testbench covers that range.
25. **Refusing one-frame lookups.** With a flag event every 48 clocks,
    18-byte runts at line rate still fall behind (23,597 cycles against
    22,710 in the parser unit testbench, listed miss
    `parser_unit.runts_flag_events`). The flow tracker refuses 327 of the 900
    runt lookups of a lane, all for the closing queue and none for a held
    frame, because no frame waits the 16 clocks of the hold rule there. The
    top-level runts scenario passes. The testbench prints, but does not
    check, how many refused lookups and ends without a slot pass waiting
    events, so the planted faults `late_lookup` and `late_end` are not
    caught and `make -C tb/unit/parser faults` fails. The 40-byte bound below which one-frame frames are refused at
    line rate was measured on one lane with one seed (`doc/parser.rst`,
    Verification). The verdict unit testbench drives a dropped frame with its
    received length and zero data, while the parser sends length 0 and any
    data, and no top-level scenario drops a frame, so the two units have not
    been run together on a dropped frame.
