.. ----------------------------------------------------------------------------
.. overflow.rst  Last global-route overflow of both levels, cause
.. ----------------------------------------------------------------------------

==============
Run overflow
==============

The slice partition routes M2 to M6 over 16 fakeram macros in eight columns,
and the top routes M2 to M7 over four slices and the two fakeram7_256x256
table copies at the east core edge. With the layer reserve of the flow (0.25
on M2 to M5, 0.10 on M6 and M7) and the full reroute after the repairs, both
levels still end global routing with a few gcell edges one track over their
adjusted capacity. The route gate (route_overflow in the tool settings) fails
on any of them, and both levels run with ALLOW_OVERFLOW set. The target is
no overflow at global route on either level.

This record gives the cause as measured on the route guides, and the
attempts made on it. No attempt reached zero, so no flow file was changed.
The target stays unmet.

1 Runs and figures
==================

Every figure below comes from a scratch run of ``make -f flow/flow.mk ...
grt`` with NUM_CORES=4, judged at global route (the full reroute). The top
used the slice views of s3_views3. A figure names its run by its folder under
build/. The gcell is 0.57 um, counted from the origin.

The table gives the baseline runs on the flow files as they stand.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowing edges
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Wire length (um)
   * - ovf_slice_base
     - 2
     - +12.0
     - +10.3
     - 676,514
   * - ovf_top_base
     - 3
     - -113.7
     - -7.8
     - 852,267

The top's setup figure of ovf_top_base is an outlier of the global-route
estimate: the path runs from ``u_clock_reset.divider_phase`` through 13
buffers to ``scan_out[19]``. The morning runs of the same files gave -5.4
and -51.7 ps there.

The edges that the last route left, with their use per layer counted from
the route guides, are given below. The capacity is the sum over the layers
of the edge, as the congestion report gives it.

.. list-table::
   :header-rows: 1

   * - Run
     - Gcell (um)
     - Edge
     - Capacity, use
     - Use per layer
     - Place
   * - ovf_slice_base
     - 246.81, 55.86
     - east-west
     - 2, 3
     - M6 3
     - over way 7's pin edge, under an M6 strap pair
   * - ovf_slice_base
     - 182.97, 77.52
     - north-south
     - 21, 22
     - M3 12, M5 10
     - channel 2
   * - ovf_top_base
     - 363.66, 348.27
     - east-west
     - 11, 11
     - M2 4, M4 7
     - copy A's pin corner, under an M6 strap pair
   * - ovf_top_base
     - 364.23, 347.13
     - north-south
     - 18, 19
     - M3 9, M5 2, M7 8
     - copy A's pin corner, beside an M5 strap pair
   * - ovf_top_base
     - 371.64, 347.13
     - north-south
     - 20, 20
     - M3 2, M5 10, M7 8
     - copy A's pin column

2 Cause in the slice
====================

Each column's pins face its channel, and the way bank that reads and writes
the column (the row, newest, older and forwarded registers, 775 cells and
282 um2 of registers a way) should stand in that channel. In
ovf_slice_base the banks of ways 0, 2, 5 and 7 stand behind their own
column instead. The global placer prices a net by its span, which is the
same on either side of a 16.7 um macro, and the channels (23.76 um) hold two
banks and the shared request and select logic at the placement density of
0.50, so that these banks spill to the far side.

The table gives the row registers' position in ovf_slice_base against the
pin edge of their column.

.. list-table::
   :header-rows: 1

   * - Way
     - Pin edge x (um)
     - Channel
     - Row registers x, median (um)
     - Side
   * - 0
     - 51.80
     - 0 (51.8 to 75.6)
     - 30.1 to 62.0, 32.1
     - behind, in the west zone
   * - 1
     - 75.56
     - 0
     - 61.9 to 70.1, 68.0
     - pin side
   * - 2
     - 109.00
     - 1 (109.0 to 132.8)
     - 32.8 to 116.6, 72.5
     - behind two columns, in channel 0
   * - 3
     - 132.76
     - 1
     - 120.2 to 129.7, 125.8
     - pin side
   * - 4
     - 166.20
     - 2 (166.2 to 190.0)
     - 122.7 to 184.7, 171.0
     - pin side
   * - 5
     - 189.95
     - 2
     - 180.5 to 236.1, 227.4
     - behind two columns, in channel 3
   * - 6
     - 223.39
     - 3 (223.4 to 247.2)
     - 227.2 to 267.9, 231.1
     - pin side
   * - 7
     - 247.15
     - 3
     - 265.4 to 272.8, 267.0
     - behind, in the east zone

Every read and write net of such a way crosses its column. Over a macro M6
is the only horizontal layer, and the 1.2 um gap between a column's two
macros is the only place within its height where M2 and M4 cross it. At
x = 255 um (over way 7) 983 nets cross the column between y = 10 and 137
um, 949 of them on M6, and 347 of these are way 7's own (188 read data, 159
write data). M6 carries 468 nets over way 0, 771 and 774 over ways 1 and 2,
and 937 and 938 over ways 5 and 6, against 173 to 419 at the x of a
channel. These crossings fill the M6 rows that a strap pair leaves two
tracks in, the gap rows and the turns at the pin edges, which is where the
last edges of every run lie.

3 Cause at the top
==================

Both table copies have their 256 read pins (``rd_out``, 0.144 um apart) at
the lower end of the west edge and their 256 write pins above them. The
pending row merges the read data of both copies and drives the write data of
both, so each bit has four pins on two macros 136 um apart. Whatever the
placement, at least two nets a bit (512) cross the line through copy A's
lower corner (y = 345.6 um) and as many cross copy B's upper corner, in the
28 um between the slice column (x = 343.9 um) and the pin edge (x = 371.86
um).

The route guides of ovf_top_base give 945 vertical routes across y = 346 um
in that strip. They are listed below by the pin or register that drives
them, traced through buffers.

.. list-table::
   :header-rows: 1

   * - Driver
     - Nets
   * - gates feeding the write data of copy A, of copy B or of both
     - 224
   * - copy A ``rd_out``
     - 87
   * - copy B ``rd_out``
     - 78
   * - ``floor_q``
     - 80
   * - ``g_lookup`` words
     - 59
   * - ``g_pipe`` stage registers
     - 77
   * - others (response gather, queue, scan enable, clock)
     - 340

The corner also loses tracks to the grid. An M6 strap pair (y = 342.6 to
343.3 and 348.0 to 348.7 um) crosses it, the core M5 pair at x = 364.3 to
364.6 um runs past it, and the M7 pair at x = 370.0 to 371.45 um runs 0.4 um
in front of the pins over the full height of both copies. The pin column
itself (x = 371.64 to 372.21 um) lies 62% over the macro, whose obstruction
covers M1 to M4, so its vertical capacity is M5 and M7 alone.

4 Attempts
==========

The attempts below were made on a copy of one file each. Those of the
morning runs are quoted from their logs.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Slice edges
     - Top edges
   * - reserve 0.25 on every layer
     - 61
     - 75
   * - M6 and M7 reserve 0.10 (the flow as it stands)
     - 0 to 5
     - 1 to 4
   * - no gap between a column's macros
     - 61
     -
   * - narrower west and east zones, wider channels
     - 14 to 45
     -
   * - macro halo 3 um instead of 1.5 um
     - 1
     -
   * - M2 to M5 reserve 0.20, or 0.25, 0.15 and 0.10 by layer
     - 1 and 4
     -
   * - region adjustment of 0 in the halos
     - 66
     -
   * - 300 congestion rounds in the reroute
     - 1
     -
   * - pin edge just beside a gcell boundary
     - 5
     - 3
   * - soft blockage in front of the table pins
     -
     - 4
   * - ovf_slice_banks: each channel a region holding both banks and the
       cells whose nets stay within their way (about 2,430 cells a channel)
     - route failed, 41% of the die over 100%
     -
   * - ovf_slice_rows: the row and newest registers of each way in a
       region 4 um wide beyond the pin strip
     - 868
     -
   * - ovf_top_pending: the pending row in a region 4 um wide in the gap
       between the copies, in front of their pin edge
     -
     - 3
   * - ovf_top_m7: the top's M7 straps 2.7 um further east (offset 4.7 um),
       so that the pair in front of the pins stands 0.85 um over the copies
     -
     - 5

The regions of the layout are fences: cells outside a group are kept out.
In ovf_slice_banks the shared request, queue and select logic lost the
channels, the queue was packed into the west 14 um of the core and the select
and request registers went to the east zone, and the tree stage ended at -537
ps setup at SS. In ovf_slice_rows the row registers stood on the pin side
(median x = 57.1, 113.8, 183.8 and 241.3 um for ways 0, 2, 5 and 7), but the
older and forwarded registers stayed behind the column, so that the
forwarding nets crossed it instead. It ended at -78.7 ps setup at SS and
-1.5 ps hold at FF at global route. In ovf_top_pending the pending row stood
at x = 365.9 to 368.5 um and y = 295 to 342 um, but the routes across copy A's
corner rose to 1,023, and the three edges moved to x = 367.08 and 368.79 um
and the top of copy A. It ended at -4.6 ps setup at SS and +4.5 ps hold at
FF. In ovf_top_m7 the pin column and the two columns in front of it were
free of M7 straps, but the pair that moved to x = 361.9 to 363.3 um took the
tracks of the strip instead. Five edges (six tracks) were left, at -29.3 ps
setup at SS and -9.3 ps hold at FF.

5 Open items
============

The target of no overflow at global route is not met on either level. The
slice keeps 0 to 5 edges and the top 1 to 4, each one track over.
Detailed routing was not run on the scratch runs of this record.

The slice's cause calls for the banks of ways 0, 2, 5 and 7 on their pin
side without fencing the shared logic out of the channels. The layout's
regions cannot do that, because they exclude every other cell. A fence that
holds a whole bank with its forwarding logic while leaving room for the
request and select registers, or a placement density that lets a channel
hold its two banks, are the untried ways. The density is a placement
setting, not a floorplan one.

At the top, the 512 nets a copy needs across its pin corner are set by the
pin order of the macro and by the merge of both copies into one pending row.
A gap in the M7 straps in front of the table copies, rather than a shift of
all of them, was not run. It would change the grid that the IR-drop record
was made on.

The analysis scripts (route-guide edge and cut counts, net tracing through
buffers) were run from build/ and are not part of the repository.
