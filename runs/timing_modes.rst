Timing modes and the three timers
=================================

Three readings of the same tile disagreed. Sign-off read the tile's worst
setup at +30.3 ps (S2). The layout flow read the functional mode about 55 ps
worse than its merged mode (scan_en free at 998 ps) on the same wires, and so
repaired in the merged mode. Flat timing of the block read -19.4 ps on a path
inside ``u_tile1``:

.. code-block:: text

   FIGURE flat_setup_wns_ps_func_SS -19.4
   FIGURE flat_hold_wns_ps_func_FF -9.1
   FIGURE model_flat_worst_ps_func_SS 16.7

The tile's views were written in the merged mode, from the router's own
extraction.

One path in every session
-------------------------

We timed ``u_core.station[0].u_lane.u_own.su_2[11]`` to ``weighted_high[13]``
at SS in the tile's own sign-off session (OpenSTA), in the router on the
routed tile (functional and merged constraints, sign-off's SPEF), and flat in
the router and in OpenSTA (times in ps; the flat columns count from the top's
clock port).

=============================  ============  ============  ============  ============  ============
                               sign-off      router, func  router,       router, flat  OpenSTA, flat
                                                           merged
=============================  ============  ============  ============  ============  ============
clock pin slew, launch         15.6          15.6          15.6          22.4          22.4
launch clock at CLK            235.1         235.0         235.0         421.1         421.3
capture clock                  998 + 198.0   998 + 197.9   998 + 197.9   998 + 362.6   998 + 362.7
CRPR                           19.6          19.7          19.7          41.1          41.1
case analysis                  scan_en = 0   scan_en = 0   none          scan_en = 0   scan_en = 0
SDFHx1 setup arc used          29.5          29.4          29.4          29.4          29.5
data path, CLK to D            847.1         940.5         847.1         940.5         847.1
slack                          +74.0         -19.4         +74.0         -19.4         +74.0
=============================  ============  ============  ============  ============  ============

Clock arrivals, CRPR, derates, case analysis and the library arcs agree in
every session. The data path does not: on the same pins the router reads
56.3, 101.7, 74.0 and 41.8 ps where OpenSTA reads 51.3, 82.0, 64.4 and 41.5,
and its delay calculation prints "inputs that switch together: delay 21.2" on
the full adder ``_49926_``.

Cause
-----

The router's timer adds delay at a gate whose inputs carry one signal, timed
as switching together; sign-off does not. In this tile the delay appears only
with scan_en held at 0, because two scan flops then sample one net and feed
the A and CI inputs of one full adder. A reduced example of two such flops and
an adder gave 3 to 6 ps an arc in the router with scan_en held at 0 and none
with it free, while OpenSTA read the same slack both ways. This also explains
why the flow read the merged mode 55 ps better than the functional one. The
flat -19.4 ps was the router's reading; the path meets timing by 74 ps.

The model against flat difference had a second cause. The views were written
from the router's extraction, and flat timing and sign-off read OpenROAD's.
Alone, with no derate and the same clock slew, ``hout_data[12]`` had 455.5 ps
of clock to output on the router's extraction and 439.9 ps on sign-off's. A
slow view written from sign-off's extraction brought the worst difference
from 16.7 to 1.0 ps.

Fixes
-----

- Flat timing and the model comparison run in OpenSTA. The clock figures stay
  with the router, whose clock arrivals agree with OpenSTA's within 0.2 ps.
- Every layout session turns the joint-input delay off (tools/README.rst), so
  the flow repairs what sign-off reads.
- The flow reads the sign-off modes, func and shift, as modes of one session,
  with a scene for each mode and corner that a stage reads (SS before the
  tree, SS and FF from it on), and repairs all of them. The shift mode now
  leaves scan_en free, so its transitions, the chains and the capture paths
  are timed at the shift clock's period; the top gives the tester 40% of that
  period on scan_en and the tile the other half.
- The tile's views are written in the functional mode, from OpenROAD's
  extraction of the routed tile with the platform's via resistances.

A search for the worst path through each tile pin takes about 0.5 s a pin in
OpenSTA, over two hours a run, so the model comparison now reads pin slacks,
with the port paths cut and without CRPR, in both views. The router gave the
same worst difference either way (16.8 against 16.7 ps).

Results
-------

===========================================  ============  ============
figure                                       before        after
===========================================  ============  ============
router, tile func setup on S2's wires        -19.4 ps      +30.1 ps
flat setup, func SS (TR7 and S2)             -19.4 ps      +32.4 ps
flat hold, func FF (TR7 and S2)              -9.1 ps       +4.5 ps
model against flat, worst, func SS           16.7 ps       1.0 ps
tile timed endpoints at sign-off             27,524        34,245
===========================================  ============  ============

The after column of the flat figures is OpenSTA on TR7 and S2; the model
figure is the view from sign-off's extraction. The figures of the final
layouts are in the record Closure run.
