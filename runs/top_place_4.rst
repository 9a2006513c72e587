mnd_top, routing through the gap between the rows
=================================================

`top_place_3 <top_place_3.rst>`_ met timing at placement within 2 ps on the
partition's clock-tree views, but its trial global route overflowed by 24,631,
mostly on the horizontal layers over the west end of the gap between the
partition rows. Over the partitions the top has M7 alone, which runs north and
south, so every net between the west strip and anything east of it must pass
through the gap. That is each partition's 76-bit ``cfg_`` bus, the status of
the west partitions on its way to the merge, the map queue's path back to the
map, and the clock, reset and test inputs.

Cause
-----

``scripts/top_gap.py`` counts the nets with pins on both sides of a north-south
line through a partition column, and the horizontal tracks of the gap on the
same line. Usable tracks are those not under the power grid, less the global
router's 25% adjustment. On the 8.64 um gap of top_place_3 the worst line
carried 511 nets on 368 usable tracks:

.. code-block:: text

    gap 132.84 to 141.48 um (8.64 um), partition columns 30.67 to 406.94 um
      x (um)   nets  M2 tracks  M4 tracks  M6 tracks  usable
        70.0    511  195 / 224  180 / 180  116 / 135     368
    worst line x = 70.0 um: 511 nets on 368 usable tracks
        421  top only
         48  cfg_coef
         40  cfg_offset

Only 90 of those nets reach a partition. The other 421 join top cells that
stand in the gap itself. The placer puts the shadow parameters next to the
partitions' ``cfg_`` pins, so it spreads the register core along the gap, and
the write data, enables and read-back paths of those registers run along it
too. The gap was full of cells, and the wires between them took the tracks
that the long nets needed, so these detoured over the partitions (picture
below, red marks are overflowing gcells).

.. image:: top_place_4_before.png
   :width: 100%

Fix
---

Two changes, both in ``flow/mnd_top/floorplan.py`` and
``flow/mnd_top/regions.tcl``:

- The gap is 11.88 um, the most whole row pairs (0.54 um) under the
  specification's 12 um.
- Over the west partition column the gap's rows are cut, so that no cell is
  placed there. Over most of the east column 104 nets cross, and the rows
  stay for the buffers of the long nets.

A soft blockage over the same box was tried first. Global placement diverged
(GPL-0305), because the placer counted the blockage's 2,222.9 um2 as fixed
area in the map queue's region of 1,805 um2, which gave that region a
utilization of -205%.

With the rows cut, no line over the west column carries more than 264 nets,
on 533 usable tracks, and the route guides use a little under half of them:

.. code-block:: text

    gap 132.84 to 144.72 um (11.88 um), partition columns 30.29 to 406.57 um
      x (um)   nets  M2 tracks  M4 tracks  M6 tracks  usable  M2 used  M4 used  M6 used
       100.0    263  307 / 307  247 / 247  157 / 185     533       83      101       75
       230.0    319  266 / 307  247 / 247  157 / 185     502      170      132       56

The gap has about 45 usable tracks per micron, so the 264 nets alone would need
about 6 um of it. Within 12 um the gap carries them, once cells are kept out
of it.

=====  =====================  =====================
layer  overflow, top_place_3  overflow, top_place_4
=====  =====================  =====================
M2     12,259                 1,459
M3     4,959                  6,670
M4     4,080                  307
M5     1,422                  3,146
M6     1,252                  98
M7     659                    1,460
total  24,631                 13,140
=====  =====================  =====================

What overflows now is vertical, in two places (picture below): the west lane
beside the gap, and the corner of the east column next to the column gap. The
cells that stood in the gap have moved into the lane, which is 13.55 um wide
and sized for all of the top's cells at 55%. The same lane carries the
north-south wires of the ``pix_`` buses and of every net that turns into the
gap there. At the east column the shadow parameters of u_ink2 and u_ink3 now
sit in the gap's east half.

.. image:: top_place_4.png
   :width: 100%

Timing
------

Keeping the cells out of the gap stretched the register read path. The shadow
parameters of the east partitions now stand about 200 um from the read select
in the west lane, and a NAND2x1 drives one of those wires unbuffered:

.. code-block:: text

    Startpoint: u_reg_core.addr_q[14]$_DFFE_PP_
    Endpoint: u_reg_core.staging_q[13]$_DFFE_PP_
     1   33.8  564.9  455.6  850.5 ^ _27828_/Y (NAND2x1_ASAP7_75t_R)
                              -333.2   slack (VIOLATED)

=================================  ===============  ===============
                                   top_place_3      top_place_4
=================================  ===============  ===============
row gap (um)                       8.64             11.88
die (um)                           411.97 x 274.32  411.59 x 277.56
utilization of the top             43.2%            39.6%
worst setup at placement, clk      -1.9 ps          -333.2 ps
failing endpoints at placement     2                8
worst hold, FF, ideal clocks       -42.6 ps         -42.5 ps
trial global route overflow        24,631           13,140
worst setup with route parasitics  -449.8 ps        -583.5 ps
cell area (um2)                    2,699.8          2,721.4
=================================  ===============  ===============

Congestion is therefore not yet acceptable, and the placement of this run is
slower than the last.

Utilization
-----------

The top's utilization is its cells and SRAMs over the core less the four
partitions. It stands at 43.2% with the 8.64 um gap and 39.6% with the
11.88 um gap, against the 54% that the specification starts from.

The west lane is sized so that the west strip (the lane, and the pocket and
bay beside the map) holds all of the top's cells at 55%, because cells that
spill into the gap take its tracks, as above. Synthesis gave 2,692 um2 of
cells, 1.7 times the 1,600 um2 of the estimate, so the lane is 13.9 um wide
where the estimate would have needed 6.6 um. The rest of the top's free area
is the gap, the column gap, the east lane and the room beside the SRAMs,
which together hold few cells: 9,740 um2 with the 8.64 um gap and 11,030 um2
with the 11.88 um gap, before the lane is counted.

================================  ===========  ===============
                                  gap 8.64 um  gap 11.88 um
================================  ===========  ===============
lane that holds the cells at 55%  13.89 um     13.54 um
utilization with that lane        43.2%        39.6%
lane for 54%                      4.02 um      none (-0.70 um)
die width for 54%                 402.05 um    not reached
highest, with no lane at all      60.1%        53.1%
================================  ===========  ===============

With the 8.64 um gap, 54% needs a die 402.05 um wide, whose 4.02 um lane
and pocket have about 2,200 um2 of room for 2,692 um2 of cells. The cells
would then stand in the gap again. With the 11.88 um gap, 54% cannot be
reached at any width. Note that the estimate's 1,600 um2 of cells would not
have reached 54% either (41.2% with a 6.6 um lane), because the channels
between the partitions count as free area. The 54% is a starting point, so
the lane stays sized for the cells.

Next step
---------

The floorplan cannot remove the rest, because the ``cfg_`` buses themselves
set it. The top drives 304 ``cfg_`` bits from shadow registers that must stand
either next to the partition pins, where they fill the gap, or in the west
lane, where the buses must turn into the gap at one corner. We propose an
architecture change, which needs its own review:

- Pass ``cfg_`` along each row as ``pix_`` is passed. The register core
  writes u_ink0 and u_ink1 from the west edge, and each of them forwards its
  parameters to u_ink2 or u_ink3 through the column gap. The gap over the
  west column then carries no ``cfg_`` bits at all.
- Or narrow the ``cfg_`` bus into a write port (field address, data and a
  strobe, about 35 bits shared by the four partitions), with the shadow
  registers inside the partitions. About 270 of the nets that turn into the
  gap would go.

Either moves the shadow parameters into the partitions, so the read-back path
then runs from each partition rather than across the die.

Not checked: timing repair on this floorplan (the placement flow repairs
design rules only), hold with a clock tree at the top, and detailed routing.
