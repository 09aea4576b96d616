Concarneau-DOF power
====================

The block must save power when frames are sparse. With the clocks running and no frame in flight, its
standard-cell power must be at most 15% of full load, and at the 4K60 pace at most 30%. Full load is the sustained
8K120 run. The figures come from the layout with its parasitics and from activity that the testbench's own runs
produce on the netlist of that layout.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Load
     - Activity from
     - Limit on standard-cell power
   * - Full load
     - ``workload`` run, frames at the 8K120 pace (busy 90.5%)
     - reference, 100%
   * - Idle
     - ``idle`` run, long idle with both clocks running
     - 15% of full load
   * - 4K60
     - ``pace4k`` run, frames at the 4K60 pace (busy 11.3%)
     - 30% of full load

Method
------

Each run is simulated on the netlist of the layout, with ``scan_en`` held low by the bench. The simulator is
Verilator, and the cells are zero-delay models written from the Liberty functions of the kit
(``tests/power/cell_models.py``). Flops update with non-blocking assignments, so the clock tree cannot race the
data. Being zero-delay, the models count no glitches. The bench itself writes no file. A second top module,
``dof_power_dump`` in ``tests/power/dof_power_dump.sv``, is compiled beside it. It waits for the event that opens
its window, dumps ``dof_tb.dut`` down to the cell pins for whole clock cycles, and closes the file when the window
ends. The timer annotates activity on cell pins, so the VCD must hold every instance of the netlist under its own
name. Verilator refuses a net and an instance of the same name (the scan enable buffers have them), so the
simulated copy of the netlist renames such nets (``tests/power/sim_netlist.py``) and keeps every instance name.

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
     - One whole frame period, busy and idle, from the first frame start to the second (103,160 cycles or
       93.8 us)
     - the window must lie inside the bench's ``pace4k_start_ns`` to ``pace4k_end_ns``

The workload run is ended when its window closes (``+power_finish``), because the rest of its two frames takes
about ten more minutes of simulation and adds no activity that is used. The other two runs go to the bench's
verdict, and a run without ``BENCH PASS`` gives no activity.

Note that the stitched scan chains end on flops with no gate for functional mode, so ``scan_out`` toggles in
functional mode and the bench's ``scan_out`` check would end every run. The dump module forces the bench's copy of
``scan_out`` to zero. The nets of the design are left as they are.

The power is read by OpenSTA (``scripts/power_ratio.py``) at the SS corner with the SS Liberty files of both Vt
flavours and the macros, the functional SDC, the parasitics and the VCD cut to its window. The script fails when a
file is missing, when a window is not inside its VCD, when the timer reports an error, or when the VCD annotates
fewer than 95% of the pins.

Standard-cell power is the timer's total less the macro and pad groups:

.. math::

   P_\mathrm{cells} = P_\mathrm{sequential} + P_\mathrm{combinational} + P_\mathrm{clock}
   \qquad
   r_\mathrm{idle} = \frac{P_\mathrm{cells,idle}}{P_\mathrm{cells,workload}}
   \qquad
   r_\mathrm{4K60} = \frac{P_\mathrm{cells,pace4k}}{P_\mathrm{cells,workload}}

The 13 SRAM macros are left out, as are the pads (none in this block). Leakage is included in every window, so it
sets a floor under both ratios.

Running it
----------

``tools/power.mk`` holds the rules. ``POWER_STAGE`` selects the design:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - ``POWER_STAGE``
     - Netlist
     - Parasitics
   * - ``final`` (default)
     - ``6_final.v`` of the routed layout in ``build/flow/results/asap7/dof/base/``
     - ``6_final.spef`` extracted from the routed layout
   * - ``placed``
     - written from ``build/pnr/placed.def``
     - estimated from placement with the kit's layer values (an estimate)

.. code-block:: sh

   make -j 3 power-ratio
   make -j 3 power-ratio POWER_STAGE=placed

``POWER_NETLIST`` and ``POWER_SPEF`` (or ``POWER_DEF`` for the placed stage) point the rules at other files.

Inputs are copied into ``build/power/<stage>/`` first, so that the simulated netlist and the one the timer reads
are the same file. With ``-j 3`` the three runs go in parallel, one thread each.

Results
-------

Standard-cell power at SS, with the ratio to full load in parentheses. Figures marked as estimates come from
estimated parasitics and must not be used for sign-off. The placed design has no clock tree yet, so its clock
power is only that of the flop clock pins and the clock gates, which makes both of its ratios optimistic.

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

P1, R1 and R2 used the bench and RTL of commit c815b0e and layouts made from flow settings that were committed
later, so those layouts are not tied to a commit. R3 is the layout of commit 95cdae5 after the timing ECO, on which
the whole sign-off run S2 passed, with the ECO's own extraction. The timer reports 310 drivers with no parasitics
in that SPEF, as it did for the layout before the ECO; which nets they are was not examined. Each row was made by
``make power-ratio`` with the ``POWER_STAGE`` of its design (``placed`` for P1, ``final`` for R1 and R2). The VCDs
annotated every pin (187,799 in the placed netlist, 203,931 in R2).

In R2 the idle power is mostly leakage: 1.51 of its 2.34 mW, of which 0.63 mW is in the clock tree. Full load
splits into 8.85 mW of flops, 6.00 mW of combinational cells and 6.42 mW of clock tree and clock gates. The macros
draw a further 40.2 mW at full load, which the ratios leave out.

Note that the netlists of R1 and R2 had 744 nets that share their names with instances (the scan enable tree and
``pclk_delay_0``); the flow now names those nets apart. The timer cannot tell them apart in the SPEF and drops their RC nodes, with the coupling
capacitance to them (1.89 pF of the 18.7 pF of coupling capacitance in R2). The scan enable tree does not switch
in functional mode, so only its neighbours lose some load. At 0.63 V and 1.1 GHz with an activity of 0.15, that
load is worth about 0.13 mW, under 1% of full load. ``power_ratio.py`` prints the count of such nodes.

Run times
---------

The simulation is built once per design, in 6.5 minutes with 4 threads (8.5 minutes with 2, two designs at a
time). The runs then take, one thread each:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - Placed design
     - Routed design
   * - ``workload`` run
     - 81 s
     - 78 s
   * - ``idle`` run
     - 99 s
     - 98 s
   * - ``pace4k`` run
     - 282 s
     - 279 s
   * - ``power_ratio.py``
     - 3.9 minutes
     - 3.9 minutes

The gate-level simulation runs at about 800 clock cycles a second, so the whole workload run (about 600,000
cycles) would take 13 minutes. That is why it is ended at its window.
