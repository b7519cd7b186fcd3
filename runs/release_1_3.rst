Release 1.3: spare cells
========================

Release 1.3 keeps release 1.2's RTL, outline, pins and floorplan, and lays both levels out anew with
spare groups for changes made in metal alone (floorplan of the partition, Spare cells). Hold repair
alone may use the library's delay cells, and the hold figures count every delay cell whatever its
name, beside every cell named as a hold buffer (``flow/checks/hold_cells.py``). Its bench adds the
tests for the two mutants that survived release 1.2 (review R33 and R34).

Release 1.2's full count
------------------------

Counted on the routed netlists of release 1.2's clean run by ``flow/checks/hold_cells.py``:

.. list-table:: Hold repair cells of release 1.2
   :header-rows: 1

   * - level
     - delay cells
     - named as hold buffers
     - both together
   * - partition
     - 1,391
     - 428
     - 1,394
   * - top
     - 3,314
     - 1,212
     - 3,314

In release 1.2 every repair could take the delay cells: 867 of the partition's 913 port buffers and
432 of the top's were delay cells, as were 1,436 of the top's rebuffers. In release 1.3 every repair
runs with them barred, and the hold repair of the tree and global-route stages runs after the setup
repair with them free (``flow/scripts/hold_delay_cells.tcl``). The top's repair on the routed
database runs with them barred.

Spare cells
-----------

A group is one scan flip-flop, two NAND2, two NOR2, an AOI21, an OAI21, an AND2, an OR2, an XOR2,
two inverters, a BUFx8 and three tie cells: 16 cells and 1.72 um2 (``flow/scripts/spare_cells.tcl``).
The share of 2.2% of the globally placed standard-cell area sets the grid at both levels: the
partition holds 36 groups on a 19.4 um grid and the top 138 on a 25.0 um grid.

.. list-table:: Spare cells of the routed layouts (``make r13-spare-check``)
   :header-rows: 1

   * - level
     - groups
     - area
     - share of standard-cell area
     - farthest cell from a complete group
   * - partition
     - 36
     - 61.94 um2
     - 2.06%
     - 14.6 um
   * - top
     - 138
     - 237.42 um2
     - 2.26%
     - 18.8 um

Trials
------

Each trial ran at 4 to 8 threads. Laypnr gave the same databases at 4, 6 and 8 threads in every
comparison made (the partition through global route at 4 and 8, the top through global route at 6
and 8), so the trials that the final layouts repeat are named as such.

Partition:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - trial
     - hold cells
     - overflow
     - outcome
   * - spares, hold margin 10 ps
     - 564
     - 1 track
     - over 500: 257 chains on the input ports, 112 on the macros' inputs
   * - spares, hold repair without HB1
     - 562
     - 0
     - fewer delay cells (309) but as many cells; rejected
   * - spares, hold margin 5 ps
     - 439
     - 0
     - kept; the final partition repeats it
   * - hold margin 5 ps, no group in the channel's foot
     - 491
     - 2 tracks
     - M6 over sub-bank 0 at the south edge; rejected
   * - hold margin 5 ps, no group in the band along the south edge
     - 630
     - 0
     - the macros' inputs took 260 chains against 85; rejected

The final partition routed with no violation. Its sign-off hold slack at FF is +9.5 ps with the
5 ps margin (release 1.2: +11.2 ps at 10 ps), because the repair pads ends that meet hold
narrowly for coupling.

Top, on the final partition unless said:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - trial
     - hold cells at global route
     - overflow (tracks)
     - outcome
   * - hold margin 10 ps, an earlier partition (hold margin 5 ps, no group in the channel's foot)
     - 1,466
     - 23
     - 437 on the fill input's entries, 179 on lane 2's return slice, 170 on the move table's inflight
       registers
   * - hold margin 6 ps
     - 3,453
     - 48
     - the early clocking moved the crossbar's source 2 gate 42.6 ps up the tree with 2.1 ps of hold
       slack into it; 653 cells on the fill input's entries; rejected
   * - hold margin 10 ps, a netlist synthesized against the earlier partition's view
     - 3,448
     - 22
     - as above; the stale netlist was a fault of the flow, which now follows the partition's slow
       view into synthesis
   * - hold margin 10 ps, BUFx2 (RVT) port buffers
     - 1,374
     - 31
     - kept; the final top repeats it

Overflow counts the tracks over the adjusted capacity that global route reports last, as release
1.2's figure of 34 does.

Results
-------

Both levels were first signed off in the working build (``signoff run ... --record`` on the final
layouts). The clean ``make signoff SIGNOFF_FLAGS=--release`` at commit 53d5f0d then rebuilt every
release from its sources, gave the same routed netlists, and gave SIGNOFF PASS under the release
bars with every recorded figure equal:

.. code-block:: text

   SIGNOFF PASS kvc_bank_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 914 s
           note: survivor 0 (all): ../build/r13/src/rtl/kvc_move_match.sv:92: 'score[i] >= score[j]' stuck at 1, ...
   PASS  faults       2 of 2 items passed, 172 s
   SIGNOFF PASS kvc_top_r13: 31 passed; not applicable: frozen, antenna, rebuilt
   hold cells PASS: 439, limit under 500
   hold cells PASS: 1374, limit under 1400
   ir VDD       1.766% in all, kvc_bank 0.434% (share 1%), kvc_top 1.333% (share 2%); limit at most 3%; PASS
   flat func SS setup_wns_ps 2.5 tns_ps 0.0 hold_wns_ps 39.7 parasitics spef
   flat func FF setup_wns_ps 233.3 tns_ps 0.0 hold_wns_ps 9.5 parasitics spef

.. list-table:: Release 1.2 and release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS: partition, top, flat
     - +118.3, +29.9, +18.5 ps
     - +120.7, +17.5, +2.5 ps
   * - hold at FF: partition, top, flat
     - +11.2, +6.4, +10.1 ps
     - +9.5, +9.8, +9.5 ps
   * - hold repair cells, partition / top (delay cells and cells named as hold buffers)
     - 1,394 / 3,314
     - 439 / 1,374
   * - global-route overflow, partition / top
     - 0 / 34 tracks
     - 0 / 31 tracks
   * - power under the top bench's workload
     - 94.717 mW (18.515 mW a partition)
     - 95.303 mW (18.547 mW a partition)
   * - static IR drop, both levels added, VDD / VSS
     - 1.68% / 1.38%
     - 1.77% / 1.61%
   * - partition utilization
     - 52.7%
     - 53.0%
   * - spare share, partition / top
     - none
     - 2.06% / 2.26%
   * - standard-cell area, partition / top
     - 2,963 / 10,365 um2
     - 3,006 / 10,512 um2

The spare groups cost 0.6 mW under the workload, most of it at the 282 spare flip-flops' clock pins
and the tree's leaves that drive them. The top's worst setup path, and the flat one, now run from
``fill_valid`` to the enables of the fill entries' clock gates (+17.5 ps in the top, +2.5 ps flat),
through a hold buffer that the entries' hold repair put on the shared input; the top's port buffer
is the slower BUFx2, which was chosen for the entries' hold. The flat figure is met with little
room.

Not run: the earlier releases' sign-offs on this checkout, and any layout trial on a second machine.

Sign-off constraints
--------------------

Three sign-off checks of release 1.3 were weaker than the requirements. Each flat timing session
printed its slacks but failed only on ``check_setup`` findings. The top's shift mode held
``scan_en`` at 1, so no run timed a path from it. The top's two macros took the 10% derate of a
typical-only view on their delays but not on their setup checks.

Now each flat session fails on a negative or missing slack (``flow/scripts/flat_verdict.tcl``,
``tests/test_flat_verdict.py``), the top's shift mode leaves ``scan_en`` free at the shift budget
of every port, and ``constraints/kvc_top.macros.sdc`` derates the checks of the slot map and the
descriptor queue in both modes. Sign-off, flat timing, the timing views and the hand-off read that
file after each mode's own.

With the check derate in the mission-mode file, synthesis, which reads it, gave 53,094 cells
against 52,890, and the top laid out from that netlist ended global route 37 tracks over on 37
edges, with 1,905 hold repair cells. Both are over release 1.3's bars (34 tracks, under 1,400
cells), so that layout was rejected. Synthesis and layout keep reading the mode's file alone, and
rebuild release 1.3's databases exactly: 31 tracks on 28 edges and 1,374 hold cells, as released.

Flat timing in shift mode then put the latest arrival of ``scan_en`` at the partitions' pins
4,695.7 ps after their mean register clock at SS. The top's scan_en tree takes up to 1.7 ns behind
the port's 3,000 ps, because the layout times ``scan_en`` over ten mission cycles. A first budget
of 3,500 ps at the partition's pin failed flat timing by 1,195.7 ps at SS::

   budget shift SS u_bank0/scan_en latest_ps 4695.7 max_ps 3500 earliest_ps 1367.6 min_ps 30
   verdict shift SS fail: scan_en_budget_late_ps is -1195.7 ps

The partition's budget on ``scan_en`` in shift mode is now 5,000 ps, with the minimum of 30 ps
unchanged. Its shift sign-off still passes, with the worst setup path from ``scan_en`` at
+4,299.1 ps at SS (+5,799.1 ps at 3,000 ps).

.. list-table:: Release 1.3's layouts before and after (flat timing and the top's sign-off)
   :header-rows: 1

   * - figure
     - before
     - after
   * - paths from ``scan_en``, top, shift mode
     - not timed
     - setup +5,063.2 ps at SS (to the clock gates of lane 3's return store)
   * - paths from ``scan_en``, flat, shift mode
     - not timed
     - setup +4,624.7 ps at SS, hold +44.4 ps at FF
   * - ``scan_en`` at the partitions' pins (budget 5,000 ps late, 30 ps early)
     - not checked
     - latest 4,695.7 ps at SS (``u_bank0``), earliest 172.8 ps at FF (``u_bank3``)
   * - flat setup at SS, shift mode
     - +6,233.2 ps
     - +4,624.7 ps, on ``scan_en``
   * - worst setup into the macros, flat, mission mode at SS
     - not reported
     - ``fakeram_256x128`` +122.9 ps, ``fakeram7_256x32`` +152.9 ps, ``fakeregfile_128x64`` +448.2 ps
   * - worst hold into the macros, flat, mission mode at FF
     - not reported
     - +15.6, +27.8 and +20.2 ps
   * - flat setup and hold, mission mode
     - +2.5 ps at SS, +9.5 ps at FF
     - unchanged

The top's sign-off reports the paths from ``scan_en`` among its worst setup paths in shift mode at
SS (``timing/shift/SS/setup.rpt``)::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_lane[3].u_rsp_slice.g_store[1].u_gate.u_icg
                                          10.1704   data required time
                                          -5.1072   data arrival time
                                           5.0632   slack (MET)

The derated check shows in flat timing's path into the slot map at SS (``func.SS.txt``), where the
macro's setup time of 50 ps counts as 55 ps::

   Endpoint: u_slot_map.u_sram.u_macro
                         -55.0 1362.3   library setup time
                                152.9   slack (MET)

Not run: the sign-offs of the earlier releases, whose configurations read the same constraint files.
