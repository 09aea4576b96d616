Concarneau-DOF power
====================

The block must save power when frames are sparse. With the clocks running and no frame in flight, its
standard-cell power must be at most 15% of full load, and at the 4K60 pace at most 30%. Full load is the sustained
8K120 run. In idle no SRAM enable may be asserted in any cycle. The figures come from the routed layout after the
timing ECO with its own extraction, at the SS corner, and from activity that the testbench's own runs produce on
the netlist of that layout. The static IR drop at full load comes from the sign-off run's drop analysis.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Load
     - Activity from
     - Limit
   * - Full load
     - ``workload`` run, frames at the 8K120 pace (busy 90.5%)
     - reference for the standard-cell power
   * - Idle
     - ``idle`` run, long idle with both clocks running
     - 15% of full load, and no SRAM ``ce_in`` high
   * - 4K60
     - ``pace4k`` run, frames at the 4K60 pace (busy 11.3%)
     - 30% of full load
   * - Leakage
     - ``workload`` run
     - 0.75 mW of standard-cell leakage at SS, in every speed grade
   * - Static drop
     - the sign-off run's ``workload``
     - 3% of the supply per rail at 1.25 times full-load power, which is 2.4% at full load

Method
------

Each run is simulated on the netlist of the layout, with ``scan_en`` held low by the bench. The simulator's
Verilator front end builds the bench and the netlist (the Tools document, section Power runs, says which tool and
how it compares with Verilator), and the cells are zero-delay models written from the Liberty functions of the kit
(``tests/power/cell_models.py``). Flops update with non-blocking assignments, so the clock tree cannot race the
data. Being zero-delay, the models count no glitches. The bench itself writes no file. A second top module,
``dof_power_dump`` in ``tests/power/dof_power_dump.sv``, is compiled beside it. It waits for the event that opens
its window, dumps ``dof_tb.dut`` down to the cell pins, counts the busy cycles of the window and prints the
window's start and end. The simulator does not stop a dump, so the VCD runs on to the end of the run and is cut
to the window afterwards. The timer annotates activity on cell pins, so the VCD must hold every instance of the
netlist under its own name. The simulator refuses a net and an instance of the same name, so the simulated copy
of the netlist renames such nets (``tests/power/sim_netlist.py``) and keeps every instance name. The flow now names
them apart, and the routed netlist has none.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Window
     - Checked by
   * - ``workload``
     - 24,000 cycles (21.8 us), from 20,000 cycles after the first frame start. A 7680 x 128 frame is busy for
       about 250,000 cycles, so the window lies well inside busy time.
     - the dump module: a frame is in flight in every cycle of the window
   * - ``idle``
     - 40,000 cycles (36.4 us), from 1,000 cycles after the end of the second frame
     - the dump module: no frame in flight and no start request; the window must lie inside the bench's
       ``idle_start_ns`` to ``idle_end_ns``
   * - ``pace4k``
     - One whole frame period, busy and idle, from the first frame start to the second (about 103,200 cycles or
       93.8 us)
     - the window must lie inside the bench's ``pace4k_start_ns`` to ``pace4k_end_ns``

The workload run is ended when its window closes (``+power_finish``), because the rest of its two frames adds
minutes of simulation and no activity that is used. The other two runs go to the bench's verdict, and a run
without ``BENCH PASS`` gives no activity. The bench checks the SRAM enables in every idle cycle of those runs.

The dump module also holds the bench's copy of ``scan_out`` at zero. This guard dates from layouts whose chains
ended on a flop without a gate. Every chain now reaches its port through an AND with ``scan_en``, so ``scan_out``
reads zero in functional mode anyway. The nets of the design are left as they are.

The power is read by OpenSTA (``scripts/power_ratio.py``) at the SS corner with the SS Liberty files of both Vt
flavours and the macros, the functional SDC, the SPEF and the VCD cut to its window, one timer session a window.
Besides the power of each group, the script reads the activity that the timer annotated: the mean transition
density of the flop outputs and of the clock nets (the outputs of the tree buffers and clock gates), and the duty
and density of every SRAM ``ce_in``. It fails when:

- a file is missing, a window is not inside its VCD, the timer reports an error, or a report cannot be read;
- the VCD annotates fewer than 95% of the pins;
- a driver whose net has loads has no parasitics in an extracted SPEF (see below);
- an SRAM ``ce_in`` is high or moves in the idle window, or was not annotated from the VCD;
- a ratio is over its limit;
- the standard-cell leakage of the full-load window is over 0.75 mW, or its sum over the LVT, SLVT and RVT cells
  (by the cell name suffixes ``_ASAP7_75t_L``, ``_SL`` and ``_R``) differs from the leakage of the groups.

Standard-cell power is the timer's total less the macro and pad groups:

.. math::

   P_\mathrm{cells} = P_\mathrm{sequential} + P_\mathrm{combinational} + P_\mathrm{clock}
   \qquad
   r_\mathrm{idle} = \frac{P_\mathrm{cells,idle}}{P_\mathrm{cells,workload}}
   \qquad
   r_\mathrm{4K60} = \frac{P_\mathrm{cells,pace4k}}{P_\mathrm{cells,workload}}

Leakage is included in every window, so it sets a floor under both ratios. The 13 SRAM macros are left out of the
ratios. Their power in the tables is the fixed power of the specification, 3.0, 5.0 and 8.0 mW for the 256x64,
256x128 and 256x256 macros, which does not follow their activity. The timer's own figure from the macros'
typical-only Liberty views is given beside it. Both are estimates, as is every total that holds them.

Speed grades
~~~~~~~~~~~~

The testbench paces its frames in cycles for the base grade at 1.1 GHz, and the power runs clock it at the grade's
own period. A frame takes the same number of busy cycles in every grade, so at a core period T the busy share of each
load is the bench's share times T / 909 ps, and the block idles for the rest. At 833 ps (1.2 GHz), 8K120 is 82.9%
busy instead of 90.5%, and 4K60 10.35% instead of 11.3%. The script takes T from the ``core_clk`` period of the
functional SDC, which is the grade's, and scales the standard-cell power of the windows before it takes the ratios:

.. math::

   k = \frac{T}{909\ \mathrm{ps}}
   \qquad
   P_\mathrm{8K120} = k\,P_\mathrm{cells,workload} + (1 - k)\,P_\mathrm{cells,idle}
   \qquad
   P_\mathrm{4K60} = k\,P_\mathrm{cells,pace4k} + (1 - k)\,P_\mathrm{cells,idle}

   r_\mathrm{idle} = \frac{P_\mathrm{cells,idle}}{P_\mathrm{8K120}}
   \qquad
   r_\mathrm{4K60} = \frac{P_\mathrm{4K60}}{P_\mathrm{8K120}}

For the base grade k = 1, and the ratios are those of the windows themselves. The log gives the power of each
window, k and the two scaled powers, so you can redo the figures by hand. As an example of the scaling alone, the
windows of run S9 read with an 833 ps clock (activity still from the 909 ps bench) give:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 909 ps (k = 1)
     - 833 ps (k = 0.9164)
     - Limit
   * - Full load (mW)
     - 18.660
     - 17.233
     - reference
   * - Idle (mW)
     - 1.233 (6.6%)
     - 1.264 (7.3%)
     - 15%
   * - 4K60 (mW)
     - 2.743 (14.7%)
     - 2.647 (15.4%)
     - 30%

The 1.2 GHz grade's own layout (clean run S12) gives 7.3% idle (1.437 of 19.804 mW) and 15.3% for 4K60
(3.031 of 19.804 mW) after the scaling, with no SRAM enable in idle, and 0.530 mW of standard-cell leakage at SS
(LVT 0.120, SLVT 0.328, RVT 0.082 mW) against 0.391 mW in the base grade (S11). Leakage is not scaled: the cells
leak the same whatever the clock, and the ceiling of 0.75 mW is the same in both grades. Sign-off's power at the
workload is 130.4 mW at 833 ps against 118.2 mW at 909 ps, of which the macros take 111.4 and 101.7 mW, from
the specification's fixed powers (scaled with the clock in the 1.2 GHz grade) and their Liberty views.

Running it
----------

``tools/power.mk`` holds the rules. Run them after ``make gds``:

.. code-block:: sh

   make -j 3 power-ratio
   make power-report POWER_RUN=R5 POWER_COMMIT=<commit of the layout>
   make handoff-power handoff-ir

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``power-activity``
     - Copies the netlist and SPEF into ``build/power/<stage>/``, builds the simulation and runs the three windows
   * - ``power-ratio``
     - Reads the power of each window and writes ``build/checks/results/power_idle.tsv``, ``power_4k60.tsv``
       and ``power_leakage.tsv`` (routed design only), and ``power_ratio.json`` with every figure
   * - ``power-report``
     - Writes the tables of this document from ``power_ratio.json``, the drop summary and the sign-off run's
       ``report.json``, and replaces the generated blocks below. ``POWER_RUN`` names the run and
       ``POWER_COMMIT`` the commit that the layout was built from
   * - ``handoff-power``
     - Writes ``build/handoff/power/``: the VCD of each window as the timer read it, gzipped, each window's power
       report, the script's log and its figures
   * - ``handoff-ir``
     - Writes ``build/handoff/ir/``: the voltage of every supply pin of both rails from the sign-off run
       (``VDD.voltage.csv``, ``VSS.voltage.csv``), the drop summary and the map

Each result line is ``NAME``, the figure, the limit and ``PASS`` or ``FAIL``, separated by tabs. The idle check
also fails on any SRAM enable in its window, and both fail when a loaded net has no parasitics. The report and the
hand-off stop when the power check fails.

``power-report`` and ``handoff-ir`` need the voltage files of a sign-off run in ``build/signoff/dof/``, from
``make signoff`` or from ``signoff run signoff/dof.toml --only power,ir -j 4 --out build/signoff/dof`` (36
minutes). Without them both stop with a message.

``POWER_STAGE`` selects the design:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - ``POWER_STAGE``
     - Netlist
     - Parasitics
   * - ``final`` (default)
     - ``6_final.v`` of the routed layout after the timing ECO, in ``build/flow/results/asap7/dof/eco/``
     - ``6_final.spef`` extracted from that layout
   * - ``placed``
     - written from ``build/pnr/placed.def``
     - estimated from placement with the kit's layer values (an estimate, which writes no check result)

The placed design has no clock tree yet, and the estimate leaves out its clock nets: the outputs of the 968 clock
gates and the ``clk`` and ``pclk`` nets. The script lists them but does not fail on them for an estimate.

``POWER_NETLIST`` and ``POWER_SPEF`` (or ``POWER_DEF`` for the placed stage) point the rules at other files.

Inputs are copied into ``build/power/<stage>/`` first, so that the simulated netlist and the one the timer reads
are the same file. Every step is redone when the content of its inputs changes, and not when a file is only
touched. The routed netlist and SPEF, and the scripts, bench files and Liberty files that a step reads, enter
through content stamps (``build/stamps/power-*``). The files that an earlier step writes enter by date, since
that step rewrites them only when its own inputs change. A new SPEF redoes the copy and the timer, a new netlist
also the simulation, and a change to ``tools/power.mk``, the bench or the files of ``tests/power`` redoes the
build and the runs. The placed DEF enters by date, because the Makefile may place the design again in the same
make. With ``-j 3`` the three runs go in parallel, one thread each.

Results
-------

Run S9 is the clean ``make signoff`` of commit 86ec2d8, the layout of release 1.2. The tables below come from
its ``make power-ratio`` and from ``make power-report POWER_RUN=S9 POWER_COMMIT=86ec2d8`` on that layout. The
1,350 spare cells are in every figure.

.. The power tables below are written by scripts/power_report.py; do not edit them by hand.

Run S9: routed layout of commit 86ec2d8 after the timing ECO, with its extraction, at SS (``make power-ratio``).
Power in mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Full load
     - Idle
     - 4K60
   * - Flops
     - 8.040
     - 0.171
     - 0.835
   * - Combinational cells
     - 5.015
     - 0.465
     - 0.803
   * - Clock tree and gates
     - 5.604
     - 0.597
     - 1.105
   * - Standard cells
     - 18.660
     - 1.233 (6.6%)
     - 2.743 (14.7%)
   * - of which leakage
     - 0.397
     - 0.509
     - 0.487
   * - SRAMs at the fixed powers (estimate)
     - 65.0
     - 65.0
     - 65.0
   * - Total (estimate)
     - 83.66
     - 66.23
     - 67.74
   * - SRAMs by their typical-only views (estimate)
     - 40.235
     - 1.676
     - 6.031
   * - Check
     - reference
     - PASS (at most 15%)
     - PASS (at most 30%)


Activity of run S9. Toggles are counted per ``core_clk`` cycle over the 17,397 flop outputs and the 2,003 clock
nets (tree buffers and clock gates). A clock net that runs in every cycle has 2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Full load
     - Idle
     - 4K60
   * - Bench run
     - ``workload``
     - ``idle``
     - ``pace4k``
   * - Window (ns)
     - 18,896 to 40,712
     - 9,409 to 45,769
     - 716 to 94,529
   * - Window (cycles)
     - 24,000
     - 40,000
     - 103,205
   * - Busy share
     - 100.0%
     - 0.0%
     - 11.3%
   * - Flop output toggles per cycle
     - 0.0777
     - 2.9e-09
     - 0.0057
   * - Clock net toggles per cycle
     - 0.6404
     - 0.0423
     - 0.0974
   * - Pins annotated from the VCD
     - 198,130 of 198,130
     - 198,130 of 198,130
     - 198,130 of 198,130


Enable duty of each SRAM in run S9, the share of the window with ``ce_in`` high.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - SRAM
     - Size
     - Fixed power (mW)
     - Full load
     - Idle
     - 4K60
   * - ``u_dither.u_err_line.u_err0.u_macro``
     - 256x128
     - 5.0
     - 6.7%
     - 0.0%
     - 0.2%
   * - ``u_dither.u_err_line.u_err1.u_macro``
     - 256x128
     - 5.0
     - 6.7%
     - 0.0%
     - 0.2%
   * - ``u_dither.u_err_line.u_err2.u_macro``
     - 256x128
     - 5.0
     - 6.7%
     - 0.0%
     - 0.2%
   * - ``u_line_buf.u_line0.u_macro``
     - 256x256
     - 8.0
     - 5.2%
     - 0.0%
     - 0.4%
   * - ``u_line_buf.u_line1.u_macro``
     - 256x256
     - 8.0
     - 5.2%
     - 0.0%
     - 0.4%
   * - ``u_line_buf.u_line2.u_macro``
     - 256x256
     - 8.0
     - 5.2%
     - 0.0%
     - 0.4%
   * - ``u_line_buf.u_line3.u_macro``
     - 256x256
     - 8.0
     - 5.2%
     - 0.0%
     - 0.4%
   * - ``u_tile_buf.u_chroma0.u_macro``
     - 256x64
     - 3.0
     - 50.0%
     - 0.0%
     - 4.7%
   * - ``u_tile_buf.u_chroma1.u_macro``
     - 256x64
     - 3.0
     - 50.0%
     - 0.0%
     - 4.7%
   * - ``u_tile_buf.u_luma0.u_macro``
     - 256x64
     - 3.0
     - 50.0%
     - 0.0%
     - 4.7%
   * - ``u_tile_buf.u_luma1.u_macro``
     - 256x64
     - 3.0
     - 50.0%
     - 0.0%
     - 4.7%
   * - ``u_tile_buf.u_luma2.u_macro``
     - 256x64
     - 3.0
     - 50.0%
     - 0.0%
     - 4.7%
   * - ``u_tile_buf.u_luma3.u_macro``
     - 256x64
     - 3.0
     - 50.0%
     - 0.0%
     - 4.7%


Drivers with no parasitics in the SPEF of run S9, by the kind of their net.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Net
     - Drivers
   * - unconnected cell output
     - 1155
   * - unconnected SRAM output
     - 232
   * - partly annotated
     - 0

.. End of the power tables written by scripts/power_report.py

All three windows annotate every pin. In idle the flops hold still and the clock nets run at about 2% of their
full rate. Release 1.1 gave the data cells the slowest flavour that meets setup, so the standard-cell leakage fell
from 1.241 to 0.434 mW at full load (S4 to S6), and the idle power from 2.305 to 1.279 mW. Release 1.2 adds the
spares, whose flops hang on the root-gated clock and stop with it, and a grid halo that changes the placement: full
load rises from 18.329 to 18.660 mW, idle falls to 1.233 mW (6.6%), of which 0.509 mW is leakage, and leakage at
full load is 0.397 mW (S9). In S4, 0.43 mW of the idle power was in the 990 input and hold buffers of
``rd_rdata``, which follow the random data that the bench drives on that bus while ``rd_rvalid`` is low; that
share was not measured again for S6 or S9.

The fixed SRAM powers do not follow activity, so the idle and 4K60 totals overstate the SRAMs. Their typical-only
views put them at 1.7 mW of leakage in idle.

The SRAM enables follow the pixel rate. At full load each tile buffer macro is enabled in every other cycle, and
the line buffer and error line macros in one cycle of 15 to 20. No enable is high or moves in the idle window.

Earlier runs
~~~~~~~~~~~~

Standard-cell power at SS, with the ratio to full load in parentheses. The placed design has no clock tree, so its
clock power is only that of the flop clock pins and the clock gates, which makes both of its ratios optimistic.

.. list-table::
   :header-rows: 1
   :widths: 14 32 12 14 14 14

   * - Run
     - Design and parasitics
     - Full load (mW)
     - Idle (mW)
     - 4K60 (mW)
     - Verdict
   * - P1 (estimate)
     - placed layout, parasitics estimated from placement
     - 14.34
     - 0.955 (6.7%)
     - 2.128 (14.8%)
     - pass, estimate
   * - P2 (estimate)
     - placed layout of commit a35b92d, parasitics estimated from placement
     - 14.34
     - 0.953 (6.6%)
     - 2.123 (14.8%)
     - pass, estimate
   * - R1
     - first routed layout, extracted SPEF
     - 21.29
     - 2.343 (11.0%)
     - 3.959 (18.6%)
     - pass
   * - R2
     - second routed layout, extracted SPEF
     - 21.27
     - 2.335 (11.0%)
     - 3.951 (18.6%)
     - pass
   * - R3
     - routed layout of sign-off run S2 (commit 95cdae5) after the timing ECO, extracted SPEF
     - 21.51
     - 2.320 (10.8%)
     - 3.957 (18.4%)
     - pass
   * - R4
     - routed layout of commit a35b92d after the timing ECO, extracted SPEF
     - 21.18
     - 2.305 (10.9%)
     - 3.917 (18.5%)
     - pass
   * - R4, Verilator
     - the same layout and SPEF, activity from Verilator 5.046 instead
     - 21.17
     - 2.306 (10.9%)
     - 3.922 (18.5%)
     - pass
   * - S4
     - release 1.0 layout, commit 9ddd92f, after the timing ECO, extracted SPEF
     - 21.15
     - 2.305 (10.9%)
     - 3.917 (18.5%)
     - pass
   * - S6
     - release 1.1 layout, commit 6603ced, after the timing ECO, extracted SPEF
     - 18.33
     - 1.279 (7.0%)
     - 2.740 (14.9%)
     - pass
   * - S9
     - release 1.2 layout, commit 86ec2d8, after the timing ECO, extracted SPEF, spares included
     - 18.66
     - 1.233 (6.6%)
     - 2.743 (14.7%)
     - pass

P2 and R4 were made by ``make power-ratio`` with ``POWER_STAGE`` set to ``placed`` and ``final`` on the layout that
``make gds`` built from commit a35b92d. P1, R1 and R2 used the bench and RTL of commit c815b0e and layouts made
from flow settings that were committed later, so those layouts are not tied to a commit. R1 to R3 took their
activity from Verilator, and R4, S4, S6 and S9 from the simulator's Verilator front end. On the same layout the two simulators
agree within 0.3% in every window.

Drivers without parasitics
--------------------------

The timer reports drivers whose nets have no parasitics in the SPEF: 310 in R3, 311 in R4, 312 in S4, 320 in S6
and 1,387 in S9. ``power_ratio.py`` sorts them by their net, from the netlist and the timer's clock network. S4 has
232 SRAM outputs, 79 cell outputs and one clock buffer, none with a load. S6 has 232 SRAM outputs and 88 cell
outputs, among them seven repair buffers that drove nothing. S9 has 232 SRAM outputs and 1,155 cell outputs, 1,080
of them the outputs of spare gates, buffers, delay cells and clock gates, which have no net until a fix uses
them. No repair buffer drives nothing any more, since the scan swap and the stitching remove those and the ECO
stops on any that is left. R4 gave:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Net
     - Drivers
     - Which
   * - SRAM output that nothing reads
     - 232
     - ``rd_out[63:40]`` of the six tile buffer macros, ``rd_out[255:240]`` of the four line buffer macros and
       ``rd_out[127:120]`` of the three error line macros
   * - Cell output that nothing reads
     - 78
     - the inverted carry ``CON`` of full adders (FAx1) whose sum alone is used: 34 in the dither lanes, 22 in
       the upsampler, 16 in fetch, 4 in the packer and 2 in the raster unit
   * - Clock buffer with no load
     - 1
     - ``clkbuf_leaf_0_u_cfg_sync__0342_``, a leaf of the gated clock of ``u_cfg_sync``
   * - Signal, clock, port or tie net with loads
     - 0
     -

None of them drives a wire, so the extraction is right to leave them out, and none changes the three figures.
The clock buffer is in the DEF from the clock tree stage on with nothing on its output, while the other leaf of
its gate drives all 17 clock pins. It does not toggle in the full-load window, so it draws only its leakage there,
0.56 uW.
No SPEF node is left unmatched by the netlist, and no net is renamed for the simulator.

The names of the netlist and the SPEF meet in the timer, which reads the routed netlist itself. The renamed copy
is read only by the simulator, and the VCD is annotated on instance pins, which keep their names.

A driver with loads but no parasitics fails both checks, since its wire load would be missing from the power.
This was seen once on purpose: with the net of ``u_fetch.arlen[0]`` taken out of the SPEF, the script printed
``parasitics missing on u_fetch.arlen\[0\]$_DFFE_PP_/QN (signal net)`` and wrote ``FAIL`` for both checks. With a
pulse of half a cycle added to the ``ce_in`` net of the luma macros in the idle VCD, it named the four enables and
failed the idle check alone.

Static IR drop
--------------

The drop is taken from the power and ir checks of the sign-off command at SS, on the workload of its own bench
run, with the macros at their Liberty power plus the fixed power of the specification. The bumps feed the M9 straps
at the points of the outline's bump file, ``signoff/bumps_landscape.toml`` for both grades, which their sign-off
configurations include. ``scripts/ir_map.py`` reads the voltage of every supply pin from the run's
``VDD.voltage.csv`` and ``VSS.voltage.csv``, finds the worst pin of each rail, and scales its drop to 1.25 times
the power, since a static drop is linear in the current. It fails when a rail is over 3% at that power, or when a
voltage file is missing, has no voltage column, or holds a line it cannot read (seen on a copy of the VDD file with
one pin set to 0.600 V, which gave 5.95% at 1.25 times and ``FAIL``). ``make handoff-ir`` writes its summary with
the voltage files.

.. The drop tables below are written by scripts/power_report.py; do not edit them by hand.

Static drop at 118.2 mW (101.7 mW of it in the SRAMs), the power of the sign-off run's workload at SS, with a 0.63
V supply (``build/signoff/dof/ir``). The drop is taken as linear in the current, so the 1.25 x column scales it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 18 24 12 10

   * - Rail
     - Worst drop (mV)
     - Share of supply
     - At (um)
     - Cell
     - At 1.25 x power
     - Limit 3% at 1.25 x
   * - VDD
     - 7.05
     - 1.12%
     - (193.67, 161.73)
     - ``FILLER_590_3546``
     - 1.40%
     - PASS
   * - VSS
     - 6.42
     - 1.02%
     - (193.75, 162.00)
     - ``clkbuf_leaf_34__08242_``
     - 1.27%
     - PASS

.. End of the drop tables written by scripts/power_report.py

The figures come from the whole sign-off run of S9 on the release 1.2 layout, which took 40 minutes. Its power
check simulates the whole workload run twice, the first time to find its window. The worst pins are near the
north edge east of the centre, between the tile buffers, on both rails. Release 1.1 (S6) had its worst VDD pin on
the first row above the tile buffers, whose lower rail had no via to M5 over the macros; in S8 a large clock
buffer on that row dropped 2.87%, and the mended grid halo gives 1.12% in S9 (the record of the base of release
1.2).

.. image:: ../runs/ir_map.png
   :alt: Worst static drop per 1 um bin, VDD left and VSS right

The committed map is that of run S9, drawn by ``make ir-map`` up to 7.05 mV (``build/ir/ir_map.png``).

West-facing derivative
----------------------

The west-facing derivative is the base grade's netlist and clock in a portrait outline of 187.650 x 297.540 um
(the Concarneau-DOF floorplan, West-facing derivative). Its power grid is built by the grades' script unchanged,
and the bench, the windows, the limits and the method above apply as they stand. At 909 ps, k = 1. Its
figures come from run S17, ``make LAYOUT=west signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
afeeb39, whose power check and drop analysis read ``build/west/``. S17 passed sign-off, and its own power checks
passed too.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The bump grid is the grades' 50 um checkerboard centred on the core, so the portrait core takes 4 columns and
6 rows, 12 bumps of each net, against 6 columns and 4 rows in the grades.

.. list-table::
   :header-rows: 1

   * - Axis
     - Centres in die coordinates (um)
   * - x (4 columns)
     - 18.825, 68.825, 118.825, 168.825
   * - y (6 rows)
     - 23.770, 73.770, 123.770, 173.770, 223.770, 273.770

The bump at (18.825, 23.770) is VDD, and the nets alternate along each row and column. Each bump feeds the M9
straps of its net under its 20 um pad at nine points, every 2.5 um along the pad. The M9 pairs start under the
first bump column, so the pads of that column cover two straps of their net and the others three, which gives
297 feed points for each rail. The power-grid stage writes the bumps with their nets to
``build/west/pnr/bumps.tsv`` and the feed points to ``build/west/pnr/power_sources.toml``.

The feed points that sign-off uses are committed in ``signoff/bumps_west.toml``, as the landscape outline's are
in ``signoff/bumps_landscape.toml``. After a change to the outline or the grid, rewrite the file with::

    make LAYOUT=west bumps

``make LAYOUT=west check-bumps`` compares the committed file with the power-grid stage of the build, and the early
and whole sign-off runs (``make early``, ``make signoff``) run it first and stop when the two differ. S17 passed
it.

Standard-cell power
~~~~~~~~~~~~~~~~~~~

The figures below are from the power check of S17 on its routed layout after the timing ECO, at SS, beside those
of the base grade's clean run S11. Power in mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - West-facing (S17)
     - Base grade (S11)
     - Limit
   * - Full load, standard cells
     - 18.627
     - 18.619
     - reference
   * - Idle
     - 1.257 (6.7%)
     - 1.226 (6.6%)
     - 15%
   * - 4K60
     - 2.765 (14.8%)
     - 2.733 (14.7%)
     - 30%
   * - Leakage at full load
     - 0.401 (LVT 0.098, SLVT 0.217, RVT 0.086)
     - 0.391 (LVT 0.101, SLVT 0.205, RVT 0.085)
     - 0.75

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group, S17
     - Full load
     - Idle
     - 4K60
   * - Flops
     - 8.004
     - 0.170
     - 0.831
   * - Combinational cells
     - 4.891
     - 0.446
     - 0.773
   * - Clock tree and gates
     - 5.731
     - 0.642
     - 1.161
   * - Standard cells
     - 18.627
     - 1.257
     - 2.765
   * - of which leakage
     - 0.401
     - 0.508
     - 0.486
   * - SRAMs by their typical-only views (estimate)
     - 40.235
     - 1.676
     - 6.031
   * - Flop output toggles per cycle
     - 0.0777
     - 2.9e-09
     - 0.0057
   * - Clock net toggles per cycle
     - 0.6482
     - 0.0406
     - 0.0971

Every window annotates all 198,033 pins, and no SRAM enable is high or moves in the idle window. The SRAM
enables keep the duties of the grades (50% for the tile buffers, 5.2% for the line buffers and 6.7% for the error
lines at full load). The 1,376 drivers without parasitics are 232 unconnected SRAM outputs and 1,144 unconnected
cell outputs, none of them with a load. The SRAM figures come from the macros' typical-only views, so they and
every total that holds them are estimates, as in the grades.

Static drop
~~~~~~~~~~~

Sign-off's power at the workload of S17 is 118.3 mW at SS, of which the macros take 101.8 mW from the fixed
powers of the specification and their typical-only views, so the drop below is an estimate too. The drop
analysis fed both rails at the 297 points of ``signoff/bumps_west.toml`` (``build/west/ir``).

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 18 24 12 10

   * - Rail
     - Worst drop (mV)
     - Share of supply
     - At (um)
     - Cell
     - At 1.25 x power
     - Limit 3% at 1.25 x
   * - VDD
     - 6.95
     - 1.10%
     - (162.81, 30.51)
     - ``clkbuf_leaf_11__08242_``
     - 1.38%
     - PASS
   * - VSS
     - 7.06
     - 1.12%
     - (37.91, 227.88)
     - ``clkbuf_5_8__f__08242_``
     - 1.40%
     - PASS

The worst pin of each rail is a clock tree buffer. On VDD it lies in the channel between the error line macros
``u_err1`` and ``u_err2`` in the southeast, and on VSS in the channel of the second tile pair, on the west side of
the core. The drop is close to the base grade's at the same power (1.12% on VDD and 1.10% on VSS in S11), and
stays well inside the limit. ``make LAYOUT=west ir-map`` draws the map into ``build/west/ir/ir_map.png``.

Run times
---------

On the layout of R4, with 4 threads for the build and one for each run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - R4
     - R4, Verilator
   * - Simulation build
     - 4 s
     - 337 s
   * - ``workload`` run
     - 70 s
     - 67 s
   * - ``idle`` run
     - 46 s
     - 93 s
   * - ``pace4k`` run
     - 149 s
     - 263 s
   * - ``power_ratio.py`` (three timer sessions at once)
     - 4.2 minutes
     - 2.9 minutes, before the activity summary was added
   * - ``make -j 3 power-ratio`` in all
     - 6.8 minutes
     - 13.0 minutes
   * - ``make handoff-power handoff-ir``
     - 2.1 minutes, most of it in gzip
     -

The gate-level runs cover about 700 clock cycles a second while a frame is busy, so the whole workload run (about
560,000 cycles) would take some 13 minutes. That is why it is ended at its window. The VCDs that the simulator
writes run to the end of each run: 0.98 GB for the workload, 0.33 GB for idle and 1.0 GB for 4K60. Gzipped in
``build/handoff/power/``, the windows take 362, 25 and 176 MB.
