.. ============================================================================
.. budgets.rst  Port budgets of the gather lane partition
.. ============================================================================

===============================
Sapajou-SGE lane port budgets
===============================

1. Design
=========

Every port of ``sge_lane`` is registered inside the lane, on inputs and outputs
alike, and the port registers stand at the lane's pin edge. The top drives each
lane input from a register and captures each lane output in a register, up to
about 250 um away along the spine. A port path therefore crosses the boundary
once, between two registers, and the top sets how much of the period each side
may use. The budgets are given as a share of the period, so they follow the
period in both modes.

Port delays count from the mean clock arrival at the lane's registers (the
sign-off tool's ``at_mean_arrival``), so a budget is independent of the lane's
own insertion delay.

2. Budgets
==========

The lane is constrained with the figures in the following table. The same share
applies in functional mode (943 ps) and in shift mode (10 ns).

.. table:: Lane port budgets

   ===========================  ==============  ==========  ===========
   Figure                       Share           ``func``    ``shift``
   ===========================  ==============  ==========  ===========
   input delay, maximum         60% of period   565.8 ps    6000 ps
   input delay, minimum                         0           0
   output delay, maximum        60% of period   565.8 ps    6000 ps
   output delay, minimum                        0           0
   ===========================  ==============  ==========  ===========

Every input is driven by a BUFx4_ASAP7_75t_R, and every output drives 10 fF.

The lane keeps the remaining 40% (377.2 ps in ``func``) for its own part of each
port path, from which setup uncertainty (28 ps) is also taken.

3. Derivation
=============

The figures below are slow-corner estimates from the kit's Liberty tables and
the platform's wire RC (32.3 ohm and 0.173 fF per um), before any extraction. A
repeated wire on M4 to M7 with BUFx8_ASAP7_75t_R every 110 um takes 0.89 ps/um,
and a DFFHQNx2_ASAP7_75t_R gives its output 107 ps after the clock at a 20 ps
clock slew and 5.8 fF. The clock offset of the top's register from the lane's
mean arrival is the 50 ps build window of the clock tree (550 to 600 ps), and
the lane's port register may lie 47 ps (5% of the period) from its own mean.

The next table gives each side's need on an input path, from a register of the
top to a port register of the lane.

.. table:: Input path at the slow corner

   ======================================  =========  ========
   Part                                    Top (ps)   Lane (ps)
   ======================================  =========  ========
   clock offset from the lane's mean       50         47
   clock to output of the launch register  107
   250 um of repeated wire                 221
   port buffer and 20 um to the register              58
   setup of the port register                         22
   5% late derate on the above             16         4
   setup uncertainty                                  28
   total                                   394        159
   share of 943 ps                         41.8%      16.9%
   ======================================  =========  ========

The next table gives the same for an output path, from a port register of the
lane to a register of the top.

.. table:: Output path at the slow corner

   ======================================  =========  ========
   Part                                    Top (ps)   Lane (ps)
   ======================================  =========  ========
   clock offset from the lane's mean       50         47
   clock to output of the port register               107
   20 um and port buffer                              58
   250 um of repeated wire                 221
   setup of the capture register           22
   5% late derate on the above             12         8
   setup uncertainty                                  28
   total                                   305        248
   share of 943 ps                         32.3%      26.3%
   ======================================  =========  ========

Both paths need about 59% of the period, which leaves about 390 ps. The top
takes 60% of the period on both sides, because its spine routes, the detours
around the PHY keep-out and the repeater placement between the lane macros are
the least certain part. That leaves the top 172 ps to spare on inputs and 261 ps
on outputs, and the lane 218 ps on inputs and 129 ps on outputs, against the
estimates above.

The load of 10 fF stands for about 50 um of wire (0.173 fF/um) and one
repeater's input, so the top must buffer each lane output within 50 um of the
lane's pin. The driver stands for the top's last repeater ahead of each lane
input.

4. Hold
=======

The minimum delays are 0 on both sides. The top guarantees that data at a lane
input changes no earlier than the lane's mean clock arrival, and the lane
guarantees the same at its outputs. At the fast corner the top's register gives
its output about 54 ps after its clock, which covers the 50 ps clock offset only
narrowly, so the top adds hold delay where flat timing needs it. The lane's own
port paths meet hold against a minimum delay of 0 at its own sign-off.

5. Confirmation
===============

The lane is signed off alone against these budgets. The top times each lane by
its Liberty views, and flat timing across both levels, on the extracted
parasitics of each, confirms that every port path meets setup and hold with the
top's real launch and capture registers.
