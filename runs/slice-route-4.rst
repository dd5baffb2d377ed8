slice-route-4: a buffer of its own for each memory input
========================================================

After the budget revision (run budget-1) the slice's worst path was the
counter bank's add loop, and in flat timing it met by 0.0 ps in every copy.
Its first 164 ps at SS were hold buffers::

  93.8  774.3 v u_slice_rx0/g_bank[1].u_bank.write_sum[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
  50.5  824.8 v u_slice_rx0/hold8692/Y (BUFx4_ASAP7_75t_R)
  41.2  866.0 v u_slice_rx0/hold8693/Y (BUFx4_ASAP7_75t_R)
  41.7  907.7 v u_slice_rx0/hold8694/Y (BUFx4_ASAP7_75t_R)
  30.9  938.6 v u_slice_rx0/hold11327/Y (BUFx2_ASAP7_75t_R)
  65.9 1004.5 ^ u_slice_rx0/_050053_/Y (INVx1_ASAP7_75t_R)

The inverter drives the adder and the memory's write data together. The
memories need about 50 ps of hold at every corner, and hold repair padded the
shared net, so the add loop paid for the memory's hold.

The clock tree stage now puts a buffer in front of every memory data,
address and enable input that is not tied (480 a slice) before it repairs
setup and hold, so that hold repair pads only the memory's own branch. The
slice was built again from the clock tree on, and the top from its
floorplan on the new views.

=================================== =============== ===============
figure                              budget-1        slice-route-4
=================================== =============== ===============
slice setup at SS, internal         12.5 ps         23.5 ps
slice setup at SS, ports            11.4 ps         7.2 ps
slice hold at FF                    9.9 ps          10.0 ps
slice hold buffers                  3,277           2,851
slice area                          10,852 um2      10,847 um2
flat setup at SS, inside a slice    0.0 ps          18.0 ps
flat setup at SS, all paths         0.0 ps          3.9 ps
flat hold at FF                     9.4 ps          10.3 ps
top setup at SS, sign-off           16.4 ps         11.8 ps
top hold at FF, sign-off            10.7 ps         11.8 ps
=================================== =============== ===============

The worst internal slice path is now the event router's pending-update
carry (``u_event_router.g_counter[5].pending[0]`` to ``carry``, 23.5 ps).
The worst port path is a feedthrough lane (``ft_in[482]`` to
``ft_out[482]``, 7.2 ps), 4.2 ps below the lane of budget-1, since the lanes
were routed again. The worst flat path is the top's ``pm_tick`` input
(3.9 ps). The top was laid out again on the new views, with its edge rows
left out (run signoff-top-1).

Sign-off of slack and slew (``--only slack,electrical``) on both levels,
and ``make flat-timing`` (run flat-4). Not run here: the other sign-off checks,
which the whole runs of ``make signoff`` cover.
