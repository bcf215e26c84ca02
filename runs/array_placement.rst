Array placement and the south band
==================================

The array was synthesized with the column as a black box and placed on the
column abstract (LEF and Liberty written from the placed column, one corner a
session), with the array constraint set at 8.70 ns (``make place-array``).

First floorplan. The plan's south band of 510 um, kept at the plan's 120 um
between the keep-out and the columns, gave 38.9% utilization against the
target of 50%, because the top's own logic synthesized to 7,433 cells
(143,021 um2 of standard cells) and not the 14,000 cells of the estimate.
Placement met timing, with +0.521 ns at the slow corner.

Recomputed floorplan. The band is now sized for 50% utilization, with the
keep-out a sixth of the die height, found by iteration::

    floorplan: own area 522874 um2, band 389.2 um at 50%, die 2980 x 1998 um, keep-out 333.0 um
    floorplan: 33 sample output registers fixed in 11 rows above the keep-out

The south pins of ``u_column_3`` lie west of the keep-out, so no crossbar
route has to pass above it, and the 56 um between the keep-out and the column
holds the ``so_`` output registers. The die is 1.49 times as wide as tall,
against about 1.3 in the requirements, because the column width is fixed by
the context memory and both heights by the utilization targets. This is
listed as open.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Band (um)
     - Die (um)
     - Utilization
     - Slow WNS after placement (ns)
   * - Plan's band
     - 505
     - 2,980 x 2,110
     - 38.9%
     - +0.521
   * - Recomputed band
     - 389
     - 2,980 x 1,998
     - 50%
     - +0.519 (global placement)

Figures that rest on the column abstract are estimates, since the abstract
came from the placed column with ideal clocks.
