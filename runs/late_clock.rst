One later clock per register: revision B's clock tree and hold at FF
====================================================================

Revision B of the base grade on S30 (run S33) took the own clock-tree check past release 1.5's figures: up to
449.9 ps of insertion and 161.5 ps of skew at SS, and 89.1 ps of skew at FF against the 80 ps limit, where S21 had
412.9 ps, 133.7 ps and 70.8 ps (``mono.rst``). This record follows that to its cause, the two changes of the
metal ECO stage that it led to, and the layouts and sign-off runs S38 to S41 that they gave.

Cause
-----

The latest pin at both corners was ``u_dither.g_lane[2].u_lane.out_chroma[2]``, behind two spare buffers in
series. Read on the stage's database with the stage's own timing:

- The patch forces the chroma byte on each ``out_chroma`` register's D input with a NAND2 and an inverter. The
  cells on the tightest paths, by the release's slack at the pins they drive, take the nearest spares first. That
  bit had +86.5 ps in the release, against +36.6 to +42.8 ps for the bits laid first, so by its turn islands 048
  and 047 beside lane 2 had given their gates away. Its NAND2 went to island 068 (197.1, 149.3 um) and its
  inverter, a NOR2 with both inputs tied, to island 059 (194.6, 125.0 um), 46 and 24 um from the register
  (205.4, 103.1 um). After round 1 it stood at -62.1 ps.
- Round 2 clocked it later, with ``out_chroma[0]`` and ``[1]``, through ``spare_054_buf4`` 40 um away, which took
  it to -2.2 ps.
- The stage allowed two buffers on a clock pin, so round 3 put ``spare_085_buf4``, 79 um away at (205.1, 182.0 um),
  behind the first. Its clock then came 66 ps after the first buffer's output, where 22 ps were missing: the pin
  ended at +66.0 ps of setup and 449.9 ps of clock arrival at SS, 62.7 ps after the next latest pin.

Only the base grade's revision B had a second buffer on any pin: the edits of S37 and S35 split no clock net that
the stage itself had made.

Changes
-------

- A register gets at most one later clock (commits ffd49f5 and 5ab0f2e). One that its later clock still leaves
  under the 20 ps margin goes on a list of sinks whose cells take the nearest spares ahead of all others, and the
  stage lays the patch again and starts from round 1, at most three times. A sink already on the list that stays
  short stops the stage. The report lists the sinks.
- The stage keeps 5 ps of hold at FF instead of 3 ps (commit c7b9aca), after S38 below. A change of the stage's make
  file now redoes the stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - M7
     - the stage of 5ab0f2e (one later clock, hold margin 3 ps) on S30's, S36's and S32's layouts
     - base grade: one new laying with ``g_lane[2].out_chroma[2]`` first, whose gates then sit in island 048
       beside it; worst setup after round 1 -44.2 ps (was -62.1), at the end +21.9 ps, hold at FF +3.3 ps by the
       stage's timing; own clock-tree check 288.5 to 387.2 ps, skew 98.8 ps at SS, 51.8 ps at FF (passes); DEF
       943a8f7c5abe. The 1.2 GHz grade and the derivative rebuilt byte-equal to S37 and S35 (eaa6605a8a64 and
       5f297f0ec00a)
   * - S38
     - whole sign-off run of M7's base grade, ``signoff run signoff/dof_mono.toml -j 12 --record``, 5ab0f2e
     - SIGNOFF FAIL, 28 passed, slack failed: hold at FF -0.2 ps from ``u_dither.u_err_line.pack[71]`` to
       ``spare_036_flop/SI``, which the stage had at +3.3 ps, in both modes; setup +31.3 ps, hold +14.8 (func SS) and
       +9.4 ps (shift SS); clock skew 92.0 ps; own checks 11 of 12 (clock tree at SS open). On S33's layout the
       stage had measured 2.8 ps there after round 1 and put a delay cell on that scan input
   * - M8
     - the stage of c7b9aca (hold margin 5 ps) on the three layouts
     - base grade: laid again twice, the second time with ``g_lane[3].out_chroma[3]`` also first (+14.7 ps behind
       its later clock); setup +23.4 ps, hold at FF +5.4 ps by the stage's timing; own clock-tree check 288.7 to
       392.1 ps, skew 103.4 ps at SS, 54.3 ps at FF; DEF 1bd69be3ee20. 1.2 GHz grade: +19.3 ps, +5.2 ps, 147
       spares, DEF ee9db68268b4. Derivative: +26.9 ps, +5.0 ps, 134 spares, DEF 57b3d136dc54
   * - M9
     - the stage of c7b9aca on S30's layout with ``METAL_CLOCK_CAP=350``, the tree's insertion limit, in a folder of
       its own
     - stops after round 1 at -62.1 ps: 17 ``out_chroma`` pins miss setup, and none may be clocked later, since
       their clock arrives at about 304 to 308 ps at SS and the stage counts 60 ps for a later clock's buffer
   * - S39
     - whole sign-off run of M8's 1.2 GHz grade, ``signoff run signoff/dof_1g2_mono.toml -j 12 --record``, c7b9aca,
       58 min
     - SIGNOFF PASS, 29 passed; setup +29.6 ps at 833 ps, hold +14.3 (func SS), +6.5 (shift SS) and +4.1 ps (FF),
       against +27.0, +3.4 and +1.3 ps in S37; clock skew 89.8 ps, port skew 14.9 ps on ``core_clk`` and 21.2 ps
       on ``scan_clk``, clock slew 51.7 ps; IR drop 1.24%; own checks 11 of 12, the clock tree at SS open (264.4 to
       369.1 ps, skew 104.7 ps), at FF 175.9 to 231.6 ps, skew 55.7 ps
   * - S40
     - whole sign-off run of M8's base grade, ``signoff run signoff/dof_mono.toml -j 12 --record``, c7b9aca, 59 min
     - SIGNOFF FAIL, 28 passed, clocks failed: clock slew at TT 64.6 ps against 60 ps at five clock pins,
       ``g_lane[2].out_chroma[3]`` to ``[7]``, in both modes. Setup +30.3 ps, hold +14.9 (func SS), +7.5 (shift SS)
       and +4.4 ps (FF); clock skew 96.5 ps, port skew 16.0 ps on ``core_clk`` and 26.3 ps on ``scan_clk``; IR drop
       1.39%; mutants 29 of 30 and 18 of 20; own checks 11 of 12, the clock tree at SS open (288.7 to 392.1 ps,
       skew 103.4 ps), at FF 191.1 to 245.5 ps, skew 54.3 ps
   * - S41
     - whole sign-off run of M8's derivative, ``signoff run signoff/dof_west_mono.toml -j 12 --record``, c7b9aca
     - SIGNOFF PASS, 29 passed, 65 min; setup +28.1 ps, hold +16.6 (func SS), +17.0 (shift SS) and +2.9 ps (FF),
       against +27.8, +7.3 and +0.9 ps in S35; clock skew 82.9 ps, port skew 21.0 ps on ``core_clk`` and 21.1 ps
       on ``scan_clk``, clock slew 46.5 ps; IR drop 1.43%; mutants 29 of 30 and 18 of 20; own checks 11 of 12, the
       clock tree at SS open (270.9 to 357.4 ps, skew 86.6 ps), at FF 172.6 to 226.8 ps, skew 54.2 ps

Result and what stays open
--------------------------

- The base grade's revision B is back within release 1.5's figures of the own clock-tree check at SS (392.1
  against 412.9 ps, skew 103.4 against 133.7 ps) and meets the 80 ps skew limit at FF (54.3 ps), with +30.3 ps of
  setup at sign-off (S40). The 350 ps and 80 ps limits at SS stay open on all three layouts.
- S40 fails sign-off's clock slew limit at TT on five ``out_chroma`` clock pins of lane 2 (64.6 ps against 60 ps).
  Once the patch was laid again, the nearest free plain buffer for their later clock was the BUFx2 of island 046,
  61 um from the registers' middle. In S33 the same five registers had the BUFx2 of island 068, as far from them,
  and stayed under the limit, and in S39 a BUFx2 60 um from five registers gave 51.7 ps: the distance does not tell
  them apart, the wire does. The stage times SS and FF only and the SDC sets no clock slew limit, so nothing in the
  stage bounds it. No attempt to mend it was made in this work. ``signoff/pending`` lists it for the base grade's
  revision B, and ``signoff run signoff/dof_mono.toml --only clocks`` on S40's layout then gives the clocks group
  as open with those two rows, 11 of 13 items passed.
- Hold at FF is +4.4, +4.1 and +2.9 ps at sign-off (S40, S39, S41), where S33, S37 and S35 had +4.4, +1.3 and
  +0.9 ps. The stage's 5 ps became 2.9 ps at sign-off in the derivative, so the margin is not a bound.
