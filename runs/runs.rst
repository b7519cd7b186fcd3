Runs
====

Every run that decided something, in order. Timing is at the slow corner
(SS) in mission mode with 5% OCV and 30 ps setup uncertainty, ideal clocks
and placement parasitics until the clock tree is built, and the sign-off
command's figures (extracted parasitics, every corner) once a level is
routed. Hold is at SS until the fast corner is timed, and then the worst of
all corners. Overflow counts global-route gcells over capacity, and DRC the
router's violations.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 8 8 8 14 7 16

   * - run
     - stage reached
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``kvc_bank`` at ``SKID_DEPTH`` 8 (:doc:`bank_trial_placement`)
     - placement
     - before 1cd0229
     - +99.2
     - 0
     - +51.8
     - 8 gcell edges
     - not run
     - 9,041 cells, 51.4%
   * - ``kvc_bank`` at ``SKID_DEPTH`` 12 (:doc:`bank_trial_placement`)
     - placement
     - 5712a24
     - +90.0
     - 0
     - +51.1
     - 6 gcells
     - not run
     - 10,897 cells, 52.2%
   * - ``kvc_top``, first (:doc:`top_trial_placement`)
     - placement
     - before 140c361
     - -86.5
     - -382
     - +16.2
     - 93 gcells
     - not run
     - 55,366 cells
   * - ``kvc_top``, second (:doc:`top_trial_placement`)
     - placement
     - 5712a24
     - +49.3
     - 0
     - +8.1
     - 128 gcells
     - not run
     - 69,774 placed cells
   * - ``kvc_top``, third (:doc:`top_trial_placement`)
     - placement
     - b64b370
     - +63.0
     - 0
     - +21.9
     - 120 gcells
     - not run
     - 72,156 placed cells

   * - ``kvc_bank``, first route (:doc:`bank_first_route`)
     - sign-off, FAIL
     - before 46c0f9b
     - +111.7
     - 0
     - -10.4
     - 2 gcells
     - 1
     - 10,893 cells, 54.3%
   * - ``kvc_bank``, second route (:doc:`bank_first_route`)
     - sign-off, PASS
     - 46c0f9b
     - +113.5
     - 0
     - +8.5
     - 5 gcells
     - 0
     - 10,888 cells, 54.4%

   * - ``kvc_top``, first route (:doc:`top_first_route`)
     - detailed route, stopped
     - before 753c4a0
     - -109.8 (global route estimate)
     - not timed
     - not timed
     - 135 gcells
     - 6,189
     - 24,000 buffers added at global route
   * - ``kvc_top``, third route (:doc:`top_first_route`)
     - sign-off, FAIL
     - aad5928
     - +57.7
     - 0
     - +8.4
     - 173 gcells
     - 34
     - 54,821 cells
   * - ``kvc_top`` in ``make signoff`` from a clean checkout (:doc:`top_first_route`)
     - sign-off, stopped at the drop check
     - 0269530
     - not negative
     - 0
     - -17.8 (FF)
     - 134 gcells
     - 38
     - 54,821 cells
   * - ``kvc_top``, fifth route (:doc:`top_first_route`)
     - sign-off, OPEN (size)
     - 47c6a79
     - +50.6
     - 0
     - +12.1
     - 187 gcells
     - 54 (sign-off: 0)
     - 54,821 cells
   * - both levels in ``make signoff`` from a clean checkout (:doc:`top_first_route`)
     - sign-off, PASS and OPEN (size)
     - 3949558
     - +113.5 and +50.6
     - 0
     - +8.5 and +12.1
     - 5 and 187 gcells
     - 0 and 54 (sign-off: 0)
     - 10,888 and 54,821 cells
   * - ``kvc_top``, sixth route (:doc:`top_first_route`)
     - sign-off, FAIL (VDD drop), OPEN (size)
     - dc09126
     - +50.5
     - 0
     - +12.1
     - 187 gcells
     - 54 (sign-off: 0)
     - 54,821 cells
   * - ``kvc_bank``, age-limit ECO (:doc:`bank_eco`)
     - sign-off, PASS
     - d5c5aa3
     - +28.4
     - 0
     - +8.7
     - not run (incremental)
     - 0
     - 10,900 cells, 95 changed
   * - ``kvc_top``, seventh route (:doc:`top_closure`)
     - sign-off, FAIL (DRC M7.W.3)
     - 8314e51 (grid before its cut pitch fix)
     - +64.7
     - 0
     - +8.2
     - 120 tracks
     - 0 (sign-off: 416)
     - 54,821 cells
   * - ``kvc_top``, eighth route, clean ``make signoff`` (:doc:`top_closure`)
     - sign-off, FAIL (port skew; with the changed partition also slew, GDS, frozen)
     - 7c81482
     - +32.8
     - 0
     - +11.5
     - 82 tracks
     - 0
     - 54,821 cells
   * - ``kvc_top`` eighth route with the age-limit ECO (:doc:`top_closure`, :doc:`bank_eco`)
     - sign-off, PASS
     - 76c02ce
     - +19.1
     - 0
     - +9.6
     - 57 tracks
     - 0
     - 54,821 cells, 2 changed by the ECO
   * - ``kvc_top`` eighth route with and without the age-limit ECO, clean ``make signoff`` under the release bars (:doc:`top_closure`)
     - sign-off, PASS at all four configurations
     - f78e53f, again at 08e4a6d
     - +19.1
     - 0
     - +9.6
     - 57 tracks
     - 0
     - 54,866 cells
   * - ``kvc_bank``, release 1.1's ECO on release 1.0's (:doc:`release_1_1`)
     - sign-off, PASS
     - f37c972
     - +19.2
     - 0
     - +9.0
     - not run
     - 0
     - 10,916 cells, 194 changed from the frozen partition (1.78%)
   * - ``kvc_top`` eighth route with both ECOs, clean ``make signoff`` under the release bars (:doc:`release_1_1`)
     - sign-off, PASS at ``kvc_bank_r11`` and ``kvc_top_r11``
     - f37c972
     - +11.5
     - 0
     - +9.6
     - 57 tracks
     - 0
     - 54,908 cells, 47 changed (0.09%)
   * - ``kvc_bank`` release 1.2, first trial: release 1.1's RTL, chains within clock branches (:doc:`release_1_2`)
     - detailed route
     - 212cd52 and the uncommitted flow of 2a2513e
     - not read
     - not read
     - not read
     - 4 tracks
     - 0
     - 493 hold buffers
   * - ``kvc_top`` release 1.2, first trial (:doc:`release_1_2`)
     - detailed route, stopped
     - as above
     - not read
     - not read
     - not read
     - 77 tracks
     - not run
     - 2,797 hold buffers
   * - ``kvc_top`` release 1.2, second trial, no gate moved (:doc:`release_1_2`)
     - global route
     - as above
     - -15.1 (estimate)
     - not read
     - not read
     - 70 tracks
     - not run
     - 3,808 hold buffers
   * - ``kvc_bank`` release 1.2, second trial: release 1.2's RTL (:doc:`release_1_2`)
     - routed, sign-off slack only
     - 1683fda
     - +102.4
     - 0
     - +11.7
     - 17 tracks
     - 0
     - 344 hold buffers, 18.663 mW under the workload
   * - ``kvc_top`` release 1.2, third trial (:doc:`release_1_2`)
     - global route
     - 2a2513e
     - -48.8 (estimate)
     - not read
     - not read
     - 30 tracks
     - not run
     - 2,386 hold buffers
   * - ``kvc_top`` release 1.2, top D: less reserve on M5 to M7 (:doc:`release_1_2`)
     - global route
     - before 15c5b6c
     - not read
     - not read
     - not read
     - 29 tracks
     - not run
     - 1,402 hold buffers
   * - ``kvc_top`` release 1.2, top R1: first routed top (:doc:`release_1_2`)
     - sign-off, timing only
     - before 15c5b6c
     - -20.0 (rst_n recovery)
     - -28.3
     - met
     - 43 tracks
     - 0
     - 1,658 hold buffers
   * - ``kvc_top`` release 1.2, top F: synchronizer and its buffer at the pin (:doc:`release_1_2`)
     - sign-off, no DRC
     - before 15c5b6c
     - met
     - 0
     - met
     - 13 tracks
     - 0
     - 1,036 hold buffers; one port unbuffered
   * - ``kvc_bank`` release 1.2, release layout (:doc:`release_1_2`)
     - sign-off, SIGNOFF PASS under ``--release``
     - 5d6933b
     - +118.3
     - 0
     - +11.2
     - 0
     - 0
     - 10,912 cells, 52.7%, 428 hold buffers
   * - ``kvc_top`` release 1.2, release layout (:doc:`release_1_2`)
     - sign-off, SIGNOFF PASS under ``--release``
     - 5d6933b
     - +29.9
     - 0
     - +6.4
     - 34 tracks
     - 0
     - 53,001 cells, 1,212 hold buffers
   * - both levels of release 1.2, repeat of the release run on another machine (:doc:`release_1_2`)
     - sign-off, SIGNOFF PASS under ``--release``
     - b91c1cb
     - +118.3 / +29.9
     - 0
     - +11.2 / +6.4
     - 0 / 34 tracks
     - 0
     - the release layouts, every recorded figure equal
   * - ``kvc_top`` release 1.2, less M3 reserve in the north channel, on the release layout's tree (:doc:`release_1_2`)
     - first global route
     - b91c1cb
     - not read
     - not read
     - not read
     - 189 tracks (56 with the release settings)
     - not run
     - unchanged
   * - ``kvc_top`` release 1.2, also M5 to M7 at 5% there (:doc:`release_1_2`)
     - first global route
     - b91c1cb
     - not read
     - not read
     - not read
     - 1,503 tracks
     - not run
     - unchanged
   * - ``kvc_bank`` release 1.3, spares, hold margin 10 ps (:doc:`release_1_3`)
     - routed
     - before 19f9306
     - +120.8
     - 0
     - +10.9
     - 1 track
     - 0
     - 564 hold cells: rejected
   * - ``kvc_bank`` release 1.3, hold repair without HB1 (:doc:`release_1_3`)
     - global route
     - before 19f9306
     - not read
     - not read
     - not read
     - 0
     - not run
     - 562 hold cells: rejected
   * - ``kvc_bank`` release 1.3, hold margin 5 ps, no group in the channel's foot (:doc:`release_1_3`)
     - routed
     - before 19f9306
     - not read
     - not read
     - not read
     - 2 tracks
     - 0
     - 491 hold cells: rejected
   * - ``kvc_bank`` release 1.3, no group in the band along the south edge (:doc:`release_1_3`)
     - global route
     - before 19f9306
     - not read
     - not read
     - not read
     - 0
     - not run
     - 630 hold cells: rejected
   * - ``kvc_bank`` release 1.3, hold margin 5 ps (:doc:`release_1_3`)
     - sign-off
     - 53d5f0d
     - +120.7
     - 0
     - +9.5
     - 0
     - 0
     - 3,006 um2 of cells, 439 hold cells
   * - ``kvc_top`` release 1.3, hold margin 10 ps, an earlier partition (:doc:`release_1_3`)
     - global route
     - before 19f9306
     - not read
     - not read
     - not read
     - 23 tracks
     - not run
     - 1,466 hold cells
   * - ``kvc_top`` release 1.3, hold margin 6 ps (:doc:`release_1_3`)
     - global route
     - 19f9306
     - -29.7 (flow's estimate)
     - not read
     - not read
     - 48 tracks
     - not run
     - 3,453 hold cells: rejected
   * - ``kvc_top`` release 1.3, a stale netlist (:doc:`release_1_3`)
     - routed
     - before 3e374d7
     - +17.5 (flow's estimate)
     - not read
     - not read
     - 22 tracks
     - 0
     - 3,448 hold cells: rejected
   * - ``kvc_top`` release 1.3, BUFx2 port buffers (:doc:`release_1_3`)
     - sign-off
     - 53d5f0d
     - +17.5
     - 0
     - +9.8
     - 31 tracks
     - 0
     - 10,512 um2 of cells, 1,374 hold cells
   * - ``kvc_top`` release 1.3, the macros' check derate in synthesis and layout (:doc:`release_1_3`, Sign-off constraints)
     - routed
     - 215b1af
     - not read
     - not read
     - not read
     - 37 tracks
     - not read
     - 53,094 synthesized cells, 1,905 hold cells: rejected
   * - ``kvc_bank`` release 1.3, the strengthened sign-off (:doc:`release_1_3`, Sign-off constraints)
     - sign-off
     - a981523
     - +120.7
     - 0
     - +9.5
     - 0
     - 0
     - as at 53d5f0d
   * - ``kvc_top`` release 1.3, the strengthened sign-off (:doc:`release_1_3`, Sign-off constraints)
     - sign-off
     - a981523
     - +17.5
     - 0
     - +9.8
     - 31 tracks
     - 0
     - as at 53d5f0d; 71,955 timed endpoints

Pictures: the placed partition (``kvc_bank_place.png``) and the placed top
(``kvc_top_place.png``) of the second placement runs, drawn by
``make bank-place`` and ``make top-place``; the routed partition of its
second route (``kvc_bank_route.png``, ``make bank-route``) and the routed top
of its eighth route in the clean ``make signoff`` at commit 08e4a6d
(``kvc_top_route.png``, ``make top-route``); and the routed top of release
1.1 in the clean ``make signoff`` at commit f37c972
(``kvc_top_r11_route.png``, ``make r11-top-image``); and the routed top of
release 1.2 in the clean ``make signoff`` at commit 5d6933b
(``kvc_top_r12_route.png`` and the small copy ``kvc_top_small.png``, ``make
r12-top-route``); and the cells of release 1.3's routed top with its spare groups marked, drawn from
the routed top of the clean ``make signoff`` at commit 53d5f0d (``kvc_top_r13_spares.png``, ``make
r13-spare-picture``).
