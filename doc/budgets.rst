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

The lane's functional and shift constraints set the figures of the next table
for each port group, in the groups that the constraints name. Every data port
is timed against the rising edge of ``core_clk``. The rules that set the
figures are given in the table after it. The flat slack columns hold the worst
slack through the group's pins over all eight lanes, with the top and the
lanes linked flat on their extracted parasitics in functional mode (``make
flat-port-groups`` on T34 with L17's netlist): setup at SS and hold at
FF.

.. table:: Lane port budgets

   ===============  ===============================  ===============  ======  ============  ==================  ========  ======  ======
   Group            Ports (bits)                     Max delay, func  Min     Driver or     Clock edge          Rules     Flat    Flat
                                                     / shift (ps)     (ps)    load                                        SS      FF
   ===============  ===============================  ===============  ======  ============  ==================  ========  ======  ======
   clock            ``core_clk`` (1)                 none             none    BUFx4         26 ps SS, 13 ps FF  B6        n/a     n/a
                                                                                            in the views
   control in       ``core_rst_n``,                  565.8 / 6000     0       BUFx4         ``core_clk`` rise,  B1 B2 B3  +77.4   +182.7
                    ``cfg_issue_enable`` (2)                                                mean arrival        B5
   index in         ``idx_desc_valid``,              565.8 / 6000     0       BUFx4         as above            B1 B2 B3  +25.1   +65.5
                    ``idx_desc_base``, ``_size``,                                                               B5
                    ``_count``, ``_dest``, ``_id``,
                    ``idx_valid``, ``idx_data``
                    (133)
   index out        ``idx_word_credit``,             565.8 / 6000     0       10 fF         as above            B1 B2 B4  +105.4  +83.9
                    ``idx_desc_credit`` (2)                                                                     B5
   request in       ``req_credit`` (1)               565.8 / 6000     0       BUFx4         as above            B1 B2 B3  +214.8  +93.3
                                                                                                                B5
   request out      ``req_valid``, ``req_tag``,      565.8 / 6000     0       10 fF         as above            B1 B2 B4  +79.3   +71.5
                    ``req_sector`` (43)                                                                         B5
   return in        ``ret_valid``, ``ret_tag``,      565.8 / 6000     0       BUFx4         as above            B1 B2 B3  +323.5  +62.5
                    ``ret_data``,                                                                               B5
                    ``ret_retry_valid``,
                    ``ret_retry_tag`` (272)
   vector in        ``out_pull`` (1)                 565.8 / 6000     0       BUFx4         as above            B1 B2 B3  +141.1  +141.6
                                                                                                                B5
   vector out       ``out_avail``, ``out_beats``,    565.8 / 6000     0       10 fF         as above            B1 B2 B4  +68.5   +89.8
                    ``out_due``, ``out_valid``,                                                                 B5
                    ``out_data``, ``out_keep``,
                    ``out_last``, ``out_dest``,
                    ``out_id`` (322)
   status out       ``stat_busy``,                   565.8 / 6000     0       10 fF         as above            B1 B2 B4  +68.9   +94.1
                    ``stat_returned``,                                                                          B5
                    ``stat_dropped``,
                    ``stat_reread``,
                    ``stat_retry`` (5)
   scan in          ``scan_in`` (4)                  565.8 / 6000     0       BUFx4         as above            B1 B2 B3  none    none
                                                                                                                B5
   scan enable      ``scan_en`` (1)                  565.8 / none     0 /     BUFx4         as above            B3 B7     none    none
                                                                      none
   scan out         ``scan_out`` (4)                 565.8 / 6000     0       10 fF         as above            B1 B2 B4  none    none
                                                                                                                B5
   ===============  ===============================  ===============  ======  ============  ==================  ========  ======  ======

BUFx4 stands for ``BUFx4_ASAP7_75t_R``. In all, 414 inputs carry a delay in
functional mode and 413 in shift mode, 368 outputs carry a delay and a load in
both, and all 415 input ports, the clock included, carry the driver.

The rules are listed below.

.. table:: Rules of the budgets

   =====  ==========================================================================  ==============
   Rule   Statement                                                                   Reason
   =====  ==========================================================================  ==============
   B1     60% of the period lies outside the lane on every port path: 565.8 ps of     section 3
          943 ps in ``func`` and 6000 ps of 10 ns in ``shift``
   B2     minimum delay 0: data changes no earlier than the lane's mean clock         section 4
          arrival, on either side of the boundary
   B3     every input is driven by ``BUFx4_ASAP7_75t_R``, which stands for the top's  section 3
          last repeater; the transition at the pin is the one that this cell gives
          into the pin's load, with no separate input transition
   B4     every output drives 10 fF, about 50 um of wire and one repeater's input,    section 3
          so the top buffers each lane output within 50 um of the pin
   B5     delays count from the rising edge of ``core_clk`` at the mean arrival of    section 1
          the lane's registers, which becomes a reference pin once the tree is built
   B6     the clock port is driven by ``BUFx4_ASAP7_75t_R`` at sign-off; the timing   views
          views leave it undriven and take the edge that the top's leaf buffers
          deliver, 26 ps at SS, 18 ps at TT and 13 ps at FF (run T9), because a
          driver would count in every arc of the view
   B7     the scan enable is held by case analysis, at 0 in ``func`` and 1 in         mode
          ``shift``, so sign-off times none of its paths; the flow leaves it free
          in ``func`` and bounds its paths at 10 ns, the shift period
   =====  ==========================================================================  ==============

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

5. Sign-off configuration
=========================

The lane's sign-off configuration times its ports by one entry that covers
every port. It requires the minimum input and output delays to be at most
0% and the maximum delays at least 60% of the period of the delay's clock,
counted from the mean arrival, a ``BUFx4_ASAP7_75t_R`` driver on every input,
the clock included, and 10 fF on every output. Its clock entries give ``core_clk`` 943 ps in ``func`` and every
clock 10 ns in ``shift``, with 8 ps of hold and 28 ps of setup uncertainty.

The constraints were read by the timer in both modes on a stand-in netlist
with the lane's ports, and written back. They give the figures of the
table in section 2: every delay at exactly the configuration's bounds (0 and
60%), the driver on all 415 inputs, 10 fF on all 368 outputs, and the same
periods and uncertainties. The configuration therefore times the lane's ports
from these budgets. The one difference is ``scan_en`` in ``shift``, which has
no input delay there because case analysis holds it at 1. Two settings of the
constraints apply only to the flow and are not read by sign-off: the free scan
enable (B7) and the undriven clock of the views (B6).

6. Confirmation
===============

The lane is signed off alone against these budgets. The top times each lane by
its Liberty views, and flat timing across both levels, on the extracted
parasitics of each, confirms that every port path meets setup and hold with the
top's real launch and capture registers. ``make flat-port-groups`` gives the
worst slack through each group of section 2 from that flat timing.
