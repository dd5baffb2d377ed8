slice-route-1: memory pins on tracks, router violations at the pin edges
========================================================================

The slice was placed again from the same netlist with the memory origins and
M4 tracks of slice-cts-2, and taken through the clock tree, global routing
and detailed routing. Placement and the tree came out as before:

=========================== =============== ===============
figure                      place-6 slice   slice-route-1
=========================== =============== ===============
WNS at SS, placement (ps)   10.5            11.2
register latency at SS      not built       287.5 ps mean, 35.9 spread
WNS at SS, global route     not run         -31.0 (lanes), internal 4.2
hold at FF, global route    not run         12.1
=========================== =============== ===============

Cause
-----

Detailed routing reached every pin, but its count of violations stopped
falling after five passes at 854, every one of them at the pin edge of a
memory::

  344 Metal Spacing   166 Lef58SpacingEndOfLine   165 Lef58EolKeepOut   109 Short
   56 Corner Spacing   11 Cut Spacing   2 Cut Short   1 Min Area

A typical net climbed to M5 on the first M5 track inside the memory and
stretched the M4 pin inward to meet it::

  - _012356_ ( u_deskew.g_bank\[0\].u_bank.u_memory.u_macro rdata_out[40] ) ...
      NEW M4 ( 30468 37680 ) ( 30492 * )
      NEW M4 ( 30492 37680 ) RECT ( 11 -12 48 12 )

The memory's M4 supply strips start 24 nm inside the pin edge, so every such
stretch shorts to a strip or comes too close to one.

Fix
---

Global routing now puts an M5 blockage 0.3 um wide over the pin edge of each
memory, and detailed routing takes it away again once it is done. The router
then enters each pin along its M4 track from outside and climbs outside the
memory.

Not run: extraction and sign-off of this layout.
