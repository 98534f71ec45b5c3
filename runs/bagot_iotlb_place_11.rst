bagot_iotlb: cell padding for the centre band's pin density, tried at placement
================================================================================

In the global route of ``bagot_iotlb_route_14`` the column x 260 to 280 um, y 80 to 140 um still
asked for 95 to 100% of the raw M2 tracks, half of it for nets shorter than 20 um, although
placement density went from 0.45 to 0.38 (``bagot_iotlb_place_10``). At global route that column
holds 516 um2 of cells (43%), 3,600 cells, 2,381 of them small unnamed gates of about 0.11 um2,
and 120 clock buffers. The clock tree, the hold buffers and the repair buffers raised its density
from 37% at placement. Padding the small cells is the usual cure for pin density on M2, so the
placement of ``place_10`` was run again with padding in a scratch copy (4 threads).

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - one site on each side in global and detailed placement
     - global placement diverged (GPL-0307) after 3 min
   * - one site on each side in detailed placement only
     - detailed placement failed its checks (DPL-0033) on the pass-through's fenced registers
   * - the same, with the 1,044 fenced instances at no padding, on the resized database
     - legal in 4 s, average displacement 0.2 um, largest 31.8 um; the column's cell area
       went from 442 to 437 um2

Padding in detailed placement alone moves cells by fractions of a micron, which frees pin access
between neighbours but does not lower the column's demand. Global placement with padding needs
the fences kept out of it, which the flow's global placement step does not offer.

What was not run
----------------

No tree or route of these placements. None of them is taken into the flow.
