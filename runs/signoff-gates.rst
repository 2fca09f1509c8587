Sign-off gates of the release target
====================================

Three faults kept the release target from giving a true answer. The report
script had no planned frequency for SCLK, which ``constraints/gw_top.lpf``
constrains at 50 MHz since the SPI shift registers run in SCLK. Every routed
seed was therefore marked "no planned frequency", and the SCLK and host_clk
crossing stopped the report with "crossing between unplanned clocks" before
the hold check, so ``hold.txt`` was never written. ``make pnr-seeds`` ended
with a bare ``wait`` and ``report.py seeds`` never failed, so nothing held the
seeds to the rule of the committed seed and one of three others. ``make
full-runs`` ran the scenarios as ``... || echo``, so a failed full-length
scenario passed the release.

Fixes
-----

* ``tools/report.py`` plans ``spi_sclk`` at 50 MHz, checks hold before the
  crossings so that a crossing fault still leaves ``hold.txt``, reads the
  crossing lines with or without the ``$glbnet$`` prefix, and writes a
  ``verdict`` file (``met`` or ``not met``) for each seed.
* ``report.py seeds FOLDER COMMITTED SEEDS...`` fails unless the committed
  seed and at least one other seed have the verdict ``met``. A seed without
  a verdict counts as not met.
* ``make pnr-seeds`` waits for each run, counts the failed ones and then runs
  the seed report, whose exit status is the target's.
* ``make full-runs`` writes the record and then fails when any scenario
  failed. It runs ``tb/run_scenarios.py --strict``, under which a listed miss
  fails as well, because a release needs every full-length scenario to pass.
* ``make report-selftest`` shows the report on a small routed design with an
  SCLK crossing, and is part of ``make release``.

Self-test
---------

``tests/cases/report/report_pair.v`` has one register on SCLK (pin H2), a
two-flop synchronizer into host_clk and one back. The planned design
constrains both clocks at 50 MHz. The off-plan twin constrains SCLK at
40 MHz. Both are placed and routed with seed 1.

.. code-block:: text

   make report-selftest BUILD=<folder>
   nextpnr-ecp5 0.11.1, --placer static --router router2, seed 1

Excerpt of the planned design's report:

.. code-block:: text

   host_clk$TRELLIS_IO_IN: 931.1 MHz against 50.0 MHz (host_clk), met
   spi_sclk$TRELLIS_IO_IN: 1406.5 MHz against 50.0 MHz (spi_sclk), met
   hold: met, worst slack +0.398 ns (min corner) at r_TRELLIS_FF_Q/M over 3 register inputs; ...
   clock crossings (routed maximum against the shorter period):
     host_clk$TRELLIS_IO_IN -> spi_sclk$TRELLIS_IO_IN: 0.94 ns, bound 20.00 ns, within
     spi_sclk$TRELLIS_IO_IN -> host_clk$TRELLIS_IO_IN: 0.91 ns, bound 20.00 ns, within

=========================== ================================ =====================
Case                        Before                           After
=========================== ================================ =====================
planned design              exit 1, "no clock-to-clock       exit 0, verdict met
                            delays" (crossings not read
                            without ``$glbnet$``)
SCLK at 40 MHz              not run                          exit 1, verdict not
                                                             met, hold written
seeds 1 and 2, 2 not met    exit 0                           exit 1
seeds 1 and 2, both met     exit 0                           exit 0
=========================== ================================ =====================

The first row's "before" is the report script with only the SCLK target
added. On the full design the crossing lines carry the ``$glbnet$`` prefix,
and there the fault was the missing SCLK target.

Not run: ``make pnr-seeds`` and ``make full-runs`` with a failing run were
checked by reading the recipes and with ``make -n``, not by a full run that
fails.
