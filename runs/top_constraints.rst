.. ============================================================================
.. top_constraints.rst  Top placement and its constraints, runs T1 to T5
.. ============================================================================

==============================================
Top placement and its constraints (T1 to T5)
==============================================

1. Scan and test inputs left free (T1)
======================================

The flow leaves the scan enable free in the functional constraints, so that hold
repair also covers the chains. In T1 test mode was free too, which timed a
recovery path from ``test_mode`` through the reset bypass into the PHY's
``cfg_rst_n`` at the core clock (-1,038 ps), and timed the scan enable at the
core period into every domain. Repair bought SLVT up to 24.9% of the cells and
the stage check stopped the run. Test mode is now held low in the flow as in
sign-off, because it only selects static bypasses.

2. Reset ports without a startpoint (T2)
========================================

T2 stopped at the global placement check::

   unconstrained endpoints      3
   FAULT timing: u_reset/u_core_reset.meta$_DFF_P_/D

The reset ports had a maximum delay but no input delay, so their paths had no
startpoint. Each reset port now has a zero input delay on its own clock, and the
maximum delay of one period with no hold check stays.

3. Tied chain inputs (T3)
=========================

T3 stopped after stitching on a line that the check could not take as an
endpoint::

   FAULT timing: [WARNING STA-3793] tied pins may make gates within a model
   switch as one, unseen here: g_lane\[0\].u_lane/scan_in[0], ...

The functional constraints tied the chain inputs to 0, and inside the lanes'
timing views that tie reaches several arcs. In the flow, the chain inputs are
now timed from their clocks' edges. Sign-off still holds them at 0.

4. Scan enable into the lanes' views (T4, T5)
=============================================

T4 placed, but its worst path ran from ``scan_en`` into a lane's enable pin,
whose view carries the lane's own 671-buffer enable tree as a 681 ps setup::

   467.2   data arrival time
   -681.0  234.0   library setup time
           -233.2   slack (VIOLATED)

The scan enable changes only between shift and capture, at the 10 ns shift
clock, so the flow now bounds its paths by that period. T5 placed with no
failing endpoint.

.. table:: Top placement, before and after

   ==================  ===========  ===========
   Figure              T4           T5
   ==================  ===========  ===========
   WNS (ps)            -233.2       +18.2
   TNS (ps)            -1,230       0
   Hold (ps, ideal)    -5.5         -5.6
   Overflow            0.0992       0.0989
   SLVT share          3.5%         3.4%
   Top cells           31,549       31,521
   ==================  ===========  ===========

The worst path of T5 runs inside the distributor, from ``charge_lane[1]`` to
``words_left[2]``. Not checked in these runs: clock tree, routing, flat timing
with the lanes' parasitics, IR drop and DRC.
