Verification
============

The reference model defines the expected match events and forwarded frames for
a signature table and a traffic file. The top-level testbench drives the same
traffic into the design and writes what it observes, and the checker compares
the two on every flow that the design did not flag.

Traffic files
-------------

A traffic file is text, one record per line. Fields are separated by single
spaces, and ``#`` starts a comment line.

============================================== ================================
Record                                         Meaning
============================================== ================================
``F <time_ns> <port> <flags> <hex>``           a frame received on a port
``R <time_ns> <domain>``                       a reset of one domain
``S <time_ns> <enable>``                       SCAN_ENABLE written (0 or 1)
``P <time_ns> <port> <ppm>``                   receive clock offset of a port,
                                               from then on
============================================== ================================

``time_ns`` is the time at which the first preamble byte of the frame is
driven, or at which the reset or write happens. Records are in time order, and
frames of one port never overlap on the wire (eight preamble bytes, the frame
and at least a 12-byte gap). ``hex`` is the frame from the destination address
to the FCS inclusive. ``flags`` is ``-`` or a combination of ``t`` (the link
drops after the bytes given, so the frame is truncated) and ``e`` (the PHY
asserts RX_ER in the frame). A bad FCS is simply a wrong FCS in ``hex``.
``domain`` is one of ``rx0`` to ``rx3``, ``tx``, ``scan``, ``chain`` and
``host``.

Expected results
----------------

``model/gwmodel run`` writes three files.

``events.txt``
  ``E <lane> <flow_hash> <signature> <end_offset>`` per first match, in the
  order of the completing frames' arrival on each lane.

``forwarded.txt``
  ``T <lane> <sequence> <hex>`` per forwarded frame, in transmit order per
  lane, where sequence is the frame's sequence number on its lane.

``flows.txt``
  ``W <lane> <flow_hash> <first_sequence> <frames> <scanned_bytes> <result>``
  per flow, where result is ``clean`` or ``match:<signature>@<end_offset>``.

The model assumes that every frame of the traffic file is received, that no
capacity is exceeded and that every session boundary (``S`` and ``scan`` or
``chain`` resets) ends all flows. It does not model timing inside the design.

Line coverage
-------------

``make coverage`` builds the top-level testbench in Verilator with
``--coverage-line`` into its own folder (``$(BUILD)/coverage``), runs the CI
set with every scenario writing its own ``coverage.dat``, and merges the files
with ``verilator_coverage`` in ``tools/coverage.py``. The script reports the
line coverage of every file under ``rtl/``, of every unit and of the whole
design, and fails below the threshold given on its command line (90% in the
make target, ``COVERAGE_THRESHOLD``). Lines of ``tb/`` are left out.

Verilator places its line points on the statements of procedural blocks and
on each branch of an ``if`` or ``case``. A line counts as covered when any
point on it was hit in any instance. Continuous assignments and instances
carry no point, so ``gw_pkg.sv``, ``gw_mac.sv``, ``gw_rgmii_rx.sv``,
``gw_rgmii_tx.sv``, ``gw_parser_lane.sv``, ``gw_router.sv``, ``gw_clocks.sv``
and ``gw_top.sv`` are listed without lines. Note that this measure is coarse.
Each of the five CI scenarios tried alone reaches 89 to 92%.

The check fails when a scenario folder holds no ``coverage.dat`` (a
simulation that stopped early writes none), when a merge step fails, when no
line of ``rtl/`` is found, or when a scenario fails, in which case the figures
are still printed. The merged data, an lcov file, the annotated sources and a
list of uncovered lines per file are written to ``merged/``.

============ ======= ======= ========
Unit         Lines   Covered Coverage
============ ======= ======= ========
chain        589     552     93.7%
host         391     377     96.4%
lib          58      58      100%
mac          318     300     94.3%
parser       635     592     93.2%
router       112     98      87.5%
scan         343     335     97.7%
top          22      22      100%
verdict      290     271     93.4%
total        2,758   2,605   94.5%
============ ======= ======= ========

These figures come from the CI set on commit 70f8d98, where all 16 scenarios
passed. On commit 4600d0a the total is 95.5% (2,763 of 2,893 lines), with the
chaining unit at 96.6% and the verdict unit at 97.0%. The lines that no CI
scenario reaches on 70f8d98 are:

* the sweeps: release and live sweep of a slot and the idle timer scan in the
  flow engine, the sweep beats of the parser output, and the live sweep and
  stash sweep of the chaining unit. No slot passes its sweep threshold in a
  CI scenario, and the timers run only in the full set (slot_reuse_timers).
* the stash ways of the chaining unit;
* a late match in the verdict unit, issued after its deadline, and its
  report;
* a session lost while the router requests its clear, a hit dropped at a
  full chaining queue, and a candidate dropped at a full verifier queue;
* the loss of the receive qualification around a frame and a receive
  overflow in the receive MAC, and the discard state and an empty last beat
  in the transmit MAC;
* the writes of FLAG_POLICY, DEADLINE and IRQ_ENABLE, the read-back of
  IRQ_STATUS, FLAG_POLICY, IDLE_TIMEOUT, BLOCK_HOLD, DEADLINE, TABLE_SELECT
  and TABLE_ADDRESS, an unknown SPI opcode and a table write lost in a
  domain reset.

Gate-level smoke test
---------------------

``make gate-smoke`` runs one scenario (``SMOKE_SCENARIO``, min_max_frames by
default) on the synthesized netlist of the whole design in the top-level
testbench, and compares it with the reference model like any other scenario.
``tb/gate/run_checks.py gate`` takes these steps under ``$(BUILD)/gate``:

1. It synthesizes the design with ``tb/gate/netlist.tcl``, which runs the
   commands of ``flow/synth.tcl`` with two changes and writes the netlist with
   ``write_verilog`` under the name ``gw_top_netlist``.
2. It builds the testbench in Verilator with the netlist, the wrapper
   ``tb/gate/gw_top_gate.sv`` under the name ``gw_top``, and the cell models.
3. It runs the scenario with ``run_one`` of ``tb/run_scenarios.py``.

The netlist differs from that of ``make synth`` in three ways:

* ``CLEAR_ADDRESSES`` is 2^14, as in every simulation of the testbench.
* The nets that the testbench watches inside ``gw_top`` (``clear_req``,
  ``report_valid``, ``report_ready``, ``report``, ``info_valid``,
  ``info_ready`` and ``info``) carry a keep attribute. Without it they are
  merged away, and the SRAM models would miss the clear and the checker the
  reports. The keep adds 93 LUT4 and 264 flip-flops (0.3% and 0.7%).
* The GSR parameter is removed from IDDRX1F and ODDRX1F, whose models have
  no global reset.

The cell models come in place from the Yosys installation
(``yosys-config --datdir``): ``simcells.v`` for the tristate buffers of the
SRAM data buses, and ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh`` for
LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4. Yosys ships
DP16KD only as a black box, so the block RAM model is
``tb/models/ecp5_dp16kd.sv``. It holds 1,024 rows of two 9-bit bytes, uses
the two low address pins as byte enables in x18 and the four low ones in x36,
and writes x36 on port A and reads it on port B with the halves of a word in
two rows, which is how the Yosys block RAM mapping connects the cell. The
three write modes, the output register and the synchronous and asynchronous
output resets are modelled. The placement of x1 to x4 words in a row is
assumed, which does not matter here because no RAM of the netlist mixes
port widths and every INITVAL is zero. EHXPLLL, IDDRX1F, ODDRX1F and DELAYG
come from ``tb/models/ecp5_prims.sv``.

The handshakes between units are merged away in the netlist, so the beat
counts in ``streams.txt`` read zero, and the direct table load is refused
because it forces nets inside the host unit. The netlist starts with every
flip-flop at its reset value and every memory at its INITVAL, so the default
sparse table load of Verilator applies.

The netlist of commit 70f8d98 passes min_max_frames with the same latency
figures as the RTL (largest 12,424 ns, mean 4,514 ns). Verilator runs it at
about 10 µs of simulated time per second on a loaded 15-core machine.

================================= ==========
Step                              Wall time
================================= ==========
Synthesis and netlist             18 min
Verilator build (``-O1``)         16.5 min
min_max_frames, 2.95 ms simulated 5 min
================================= ==========

The check was seen to fail twice. With a first block RAM model that read an
x36 word as one bit, no frame was forwarded and the comparison failed on the
first expected frame. With the D0 and D1 inputs of one transmit ODDRX1F of
port 1 swapped in a copy of the netlist, the checker found a frame on lane 0
that was never received.

Four-state run
--------------

``make four-state`` runs one scenario (``SMOKE_SCENARIO``, min_max_frames by
default) in Icarus from power-up, where every variable starts unknown, with
the direct table load. ``tb/gate/run_checks.py four-state`` adds
``tb/gate/gw_pin_check.sv`` to the build as a second root beside ``gw_tb``.
The pin check arms once ``rst_n`` is high, both PLLs report lock and every
domain reset (scan, chain, tx and host) has been released, and from then on
it checks the pins 1 ps after every change of any of them:

========================================== ====================================
Pins                                       Unknown when
========================================== ====================================
``phy_txc``, ``phy_tx_ctl``, ``phy_txd``   any bit is x or z
clock, address and controls of both SRAMs  any bit is x or z
``spi_miso``, ``irq_n``, ``led``           any bit is x or z
``sram_a_dq``, ``sram_b_dq``               any bit is x while the SRAM model
                                           does not drive the bus
========================================== ====================================

The data buses are left out while the SRAM model drives them, because the
model drives x between the hold time of one word and the valid time of the
next. Every unknown value is an ``ERROR`` line in the log, which fails the
comparison, and the check writes ``four_state.txt`` with its arming time, the
number of checks and the first unknown value. A run in which the check never
armed or wrote no summary fails.

The ``U`` records of the transmit monitors cover less. They sample TX_CTL
and TXD 1 ns after each rising TXC edge once the testbench is armed, and do
not look at TXC itself. The SRAM models check the control inputs at each
clock edge, the address only with a command and the write data only with a
write, so an address register without reset stays unnoticed until the first
access.

On commit 70f8d98 the pin check armed at 12.428 µs and found no unknown pin
in 1,092,530 checks up to the end of min_max_frames at 2.95 ms. The run took
34 min. With the reset of ``address_q`` removed from ``gw_sram_port`` in a
copy of the design, both SRAM address buses were unknown from the arming
time until their first access, 447,088 checks failed and the scenario
failed, while the transmit monitors and the SRAM models reported nothing.
