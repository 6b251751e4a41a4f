Slice boundary, flat
====================

Flat timing of the earlier final layouts missed core_clk setup by 90.7 ps at
SS on the common TX write into slice 2 (runs/2026-12-24-flat-final.rst),
where the top's own view read +6.1 ps::

    Startpoint: u_flit_tx.g_column[2].u_column.payload_valid$_DFFE_PP_
    Endpoint: g_slice[2].u_slice/u_tx_fifo.g_entry[4].g_group[1].group_data[13]$_DFF_P_
      82.0  752.8 ^ rebuffer1899/Y (BUFx2_ASAP7_75t_R)
      96.7  849.4 ^ g_slice[2].u_slice/input868/Y (BUFx2_ASAP7_75t_R)
           -90.7   slack (VIOLATED)

Cause
-----

The pin was ``txf_data[141]``. The slice's Liberty view asked 22 ps of setup
at that pin for the 102 ps edge that the top delivered there, and flat
timing needed 177 ps. The view script extracted the slice but never handed
the extraction to the timer, so every check of the view was computed without
the slice's wires. A view written from the same layout with its final SPEF
read asks about 175 ps at that edge. The budgets of the slice's core-side
pins were also not what the top delivers: ``txf_data`` reached the slice up
to 470 ps after the mean clock where the slice assumed 250 ps, and
``rxf_read`` and ``txf_write`` at most 271 ps where it assumed 400 ps.

Fix
---

The slice's views read the final SPEF, one corner a session, from constraints
without driving cells. The top's repair then sees every slice input as it is
drawn, including the cost of a slow edge at the pin, and sizes its drivers
for it. The budgets are 400 ps for ``txf_kind`` and ``txf_data`` and 300 ps for
``txf_write`` and ``rxf_read`` (doc/plan.rst, Slice core-side pins). Both levels
were laid out again (runs/2026-12-25-slice-outline.rst, run 4, and
runs/2026-12-25-top-outline.rst).

Result
------

``make flat-timing`` on the new layouts, functional mode. Top view and flat
agree within 1 ps on every clock at both corners.

==========================  ================  ===============
figure (ps)                 before (SS / FF)  after (SS / FF)
==========================  ================  ===============
core_clk setup, flat        -90.7 / +167.0    +21.0 / +159.2
core_clk setup, top view    +6.1 / +154.1     +21.1 / +158.0
core_clk hold, flat         +27.7 / +7.4      +17.7 / +7.6
rx_clk setup / hold, flat   +85.9 / +9.8      +110.9 / +9.3
tx_clk setup / hold, flat   +77.4 / +12.6     +133.5 / +11.4
core_clk skew, all          68.4 / 40.9       49.5 / 24.1
registers
==========================  ================  ===============

Boundary classes, flat setup and hold with the difference from the top view
(flat minus top view):

======  ======  ================  ================  ===================================
class   corner  setup (diff)      hold (diff)       note
======  ======  ================  ================  ===================================
txf     SS      +58.1 (-0.1)      +103.3 (-0.0)
txf     FF      +347.8 (-0.0)     +35.2 (-0.2)
rxf     SS      +72.7 (-0.7)      +17.7 (+0.0)
rxf     FF      +308.2 (-3.5)     +14.4 (-0.3)
ctl     SS      +108.8 (+0.0)     +108.8 (-0.0)
ctl     FF      +387.6 (-0.0)     +38.7 (-0.0)
sts     SS      +41.8 (-15.4)     +57.9 (+0.1)      flat counts inputs switching
                                                    together
sts     FF      +288.7 (-22.0)    +37.6 (+0.8)      as above
scan    both    none              none              not timed in the functional mode
reset   SS      +281.2 (-225.5)   none              view credits the slice's clock
                                                    arrival to a latency-free bound
reset   FF      +626.5 (-140.0)   none              as above
======  ======  ================  ================  ===================================

The two marked classes keep the causes found on the earlier layouts
(runs/2026-12-25-flat-boundary.rst). On ``sts_*`` the flat run adds delay for
inputs of the top's AND gates that switch together, which the top view does
not, so flat is the pessimistic side. On the resets the top view ends at the
slice pin with a check that holds the slice's clock arrival, which a bound
set with ``-ignore_clock_latency`` does not give. Flat, the path runs on to
the reset bypass cell and still meets its 1000 ps bound with 281 ps to
spare.

Not checked: shift mode is not timed flat, and the slice views exist for
the functional mode only, so scan paths across the boundary are covered by
the scan flush of the final netlists alone.
