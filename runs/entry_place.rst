Entry: synthesis and first placements
=====================================

Full-size runs of ``ntt_entry`` through placement (``make
report-ntt_entry``), read at the slow corner in the functional mode of
``constraints/ntt_entry.sdc`` with its derates and uncertainty, on
placement parasitics and ideal clocks.

Scan chains (en-place-1)
------------------------

The entry synthesized to 25,875 cells, 10,638 of them flops. Stitching
stopped the placement, as it should::

    [ERROR FLW-0911] 10638 scan flops need chains of 2660, over 2500

Four chains (the entry's scan ports) cannot hold the flops at 2,500 a
chain; five can. The chains are left unstitched until the entry has a
fifth scan port, and the flops are scan flops from the floorplan on.

Placement (en-place-2, en-place-3)
----------------------------------

=============  ========  ========  ==========  ==========  ========  ============
Run            WNS (ps)  TNS (ps)  Hold (ps)   Overflow    Cells     Area (um2)
=============  ========  ========  ==========  ==========  ========  ============
en-place-2     +5.7      0         +4.4        4 edges     32,299    6,155
en-place-3     +34.8     0         +10.5       2 edges     32,215    6,163
=============  ========  ========  ==========  ==========  ========  ============

en-place-3 adds the setup repair after placement. Its worst ends are the
``out_room`` input register and the chain output registers, with 35 to
38 ps to spare. Global routing leaves 2 gcell edges over their adjusted
capacity by one track each, and 10.1% of the die above 100% of what
detailed routing can fill, tightest at (12.5, 137.9) um, in the middle of
the west edge where 16 banks' ports enter. The SLVT share is 1.7%.

Not run or not checked
----------------------

- Scan stitching (see above), the clock tree, routing, hold at the fast
  corner, the shift mode and static IR drop.
