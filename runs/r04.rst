r04: router markers at the SRAM pin edges
=========================================

The first routes left 682 to 725 markers, nearly all at the pin edge of
register-file copy B (r03). Widening the channel between copy A and copy B
from 10 to 18 um made it worse, and moved the trouble to copy A as well.

.. list-table::
   :header-rows: 1

   * - Run
     - copy A x (um)
     - copy B x (um)
     - markers at copy A
     - markers at copy B
     - total
   * - 10 um channel
     - 107.352
     - 125.712
     - 8
     - 716
     - 725
   * - 18 um channel
     - 99.360
     - 125.712
     - 764
     - 687
     - 1,480
   * - pins between M5 tracks
     - 107.352
     - 125.496
     - 0
     - 1
     - 1

The markers followed the macro's x origin, not the channel. M5 tracks lie at
0.012 + 0.048k um, and the SRAM's signal pins are 0.024 um wide at the
macro's west edge, so an origin that is a multiple of 0.048 um puts every
pin right under an M5 track. The router then drops its via onto the pin at
the macro edge, and the M4 that the via lands on has to grow into the SRAM's
own M4 supply bars, which start 0.048 um inside the edge::

  srcs: net:u_regfile/_0463_ net:VSS
  bbox = (125.7470, 22.4640) - (125.7600, 22.5120) on Layer M4

Copy A and the staging SRAMs sat at origins of 0.024 modulo 0.048 and were
clean. The floorplan now moves each SRAM column west, site by site, until
its pins lie midway between two M5 tracks, found from the track grid by
query. The channels stay at least 10 um wide because columns only move
west.
