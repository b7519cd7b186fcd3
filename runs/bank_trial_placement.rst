Partition trial placement
=========================

The first synthesized ``kvc_bank`` was taken through floorplan and placement
at ``SKID_DEPTH`` = 8 to set the outline, and again at ``SKID_DEPTH`` = 12
once the total cell count had chosen that depth. Both runs place with ideal
clocks and estimate parasitics from the placement; the clock tree and
routing were not run. The figures of the second run come from commit
5712a24 (``make bank-place bank-check``).

Outline
-------

At ``SKID_DEPTH`` = 8 the expected area at the routed database was
8,362 um², so the core was set to 144.72 x 108 um (53.5% expected). The
placed database reached 51.4%. Each skid entry adds 288 scan flip-flops and
their multiplexers, about 0.9 points, so at ``SKID_DEPTH`` = 12 the core was
widened to 152.064 x 108 um for an expected 53.7% at the routed database.
The derivation is in the partition floorplan document.

Timing
------

The worst path at ``SKID_DEPTH`` = 12 runs from an entry of the request
buffer through the head selection and the arbiter into the fill buffer's
write select, with 21 cells:

::

  Startpoint: u_req_buffer.g_entry[9].value[0]$_DFFE_PP_
  Endpoint: u_fill_buffer.write_select[0]$_DFFE_PP_
     1   49.1  837.7 ^ _15945_/Y (AO221x1_ASAP7_75t_R)
               837.7   data arrival time
  worst slack max 90.0
  worst slack min 51.1

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
     - core (um)
     - placed utilization
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - ``SKID_DEPTH`` = 8
     - 9,041
     - 4,672
     - 144.72 x 108
     - 51.4%
     - +99.2
     - 0
     - +51.8
   * - ``SKID_DEPTH`` = 12
     - 10,897
     - 5,885
     - 152.064 x 108
     - 52.2%
     - +90.0
     - 0
     - +51.1

The floorplan check passes on the placed partition: pairs facing, halos,
every signal pin on the front edge in group order, routing layers M1 to M6,
every register swapped to a scan flip-flop. The placed netlist is proved
equal to the RTL with ``scan_en`` at 0, and the early sign-off run passes its
checks (lock, taps, SDC, constraints, exceptions).

The global-route estimate of the second run has 6 gcells over by one track,
all on the pin edge of u_sram0.u_low at the south end of the first
pair's channel. Not run: the clock tree, routing and the scan chain stitching by location.
