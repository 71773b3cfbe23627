=========================================
Run record: density fill
=========================================

1 Run
=====

The density fill of the first sign-off run came from the flow's density
fill with the kit's rules, and left Activ and Metal1 to Metal5 below their
minimums (runs/signoff.rst section 8). The fill is now drawn by
flow/fill.py into the final GDS after streaming, and the database keeps no
fill. It was run on a copy of the GDS and DEF of that sign-off run, with
the flow's fill taken out first, on 4 processes, and checked with the
kit's density deck (density rules only, 4 threads, 29.5 minutes), the
fill-rule tables of the main deck (18.5 minutes) and the fill width and
spacing rules of the kit's extra rule set. The fill took 4 min 50 s on a
quiet machine and up to 13 minutes under load; two runs gave the same fill.

2 Method
========

Shapes are placed tile by tile (150 um) on the kit's filler datatype, 1 to
5 um wide and 0.42 um from each other and from drawn metal (TopMetal1 5 to
10 um, 3.0 um apart), as the kit's layout rules give them. Each tile is held
below 55% metal (TopMetal1 60%, Activ 50%), under the deck's maximum rules.
Activ fill stays outside every cell outline, and Activ and Metal1 to Metal4
fill stay off the SRAM macros. TopMetal2 belongs to the chip and gets no
fill. Metal5 gets none either: between the keep-outs of two reserved tracks
only 0.64 um is left, less than the smallest fill width of 1.0 um.

3 Results
=========

The following table gives the density of each layer over the block before
and after, from the density deck.

.. table:: Density over the block

   =========== ================ =========== ===========
   Layer       Flow's fill (%)  Own fill (%) Limits (%)
   =========== ================ =========== ===========
   Activ       32.41            35.98       35 to 55
   GatPoly     18.69            18.69       15 or more
   Metal1      30.07            46.92       35 to 60
   Metal2      22.00            37.13       35 to 60
   Metal3      26.21            38.23       35 to 60
   Metal4      31.50            52.01       35 to 60
   Metal5      14.77            14.77       35 to 60
   TopMetal1   29.73            48.09       25 to 70
   =========== ================ =========== ===========

Only TM2.c, M5.j and M5Fil.h (22 windows) still fail; AFil.g, M1.j to M4.j
and the 34 window markers on Metal2 to Metal4 are gone, and no maximum rule
is broken. The fill-rule tables and the fill width and spacing rules found
nothing. All 546,118 fill shapes are boxes on the 5 nm grid, none touches a
macro, no Activ fill touches a cell, and the filled GDS has the same cells
and instances as before.

4 Open
======

* Metal5 cannot reach 35% with fill between the reserved tracks. Meeting
  M5.j and M5Fil.h needs more drawn Metal5 (wider or more straps between
  the reserved tracks) or the chip's lines on the reserved tracks.
* Activ passes with little margin (35.98%): its fill fits only in the macro
  halos and the ring round the core, about 218,000 um2.
* The extraction does not see the fill, which stands 0.42 um from wires.
* The full deck, LVS and sign-off's GDS checks have not yet run on a
  filled GDS, and `make finish` has not yet run with the new stage.
