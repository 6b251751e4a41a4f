Flat timing in shift mode
=========================

Flat timing had been run in the functional mode only. ``make flat-timing``
now times the flat port in shift mode as well, at both corners. The slices'
Liberty views are functional, so shift mode has no top view to compare
against, and its boundary table lists the flat paths alone. Both runs below
read the final layouts of commit 540949d (slice and top ``6_final`` netlists
and SPEF).

First run
---------

The first shift-mode run failed setup on six clocks at SS and passed at FF. Every failing
path started at a reset pin and ran through a reset synchronizer's bypass,
which test mode selects, into the synchronous reset of a slice's registers::

    slow     shift  core_clk         -21.5            -         22.5            -  fail: negative slack
    slow     shift  rx_clk3         -318.7            -         23.8            -  fail: negative slack
    slow     shift  tx_clk3         -307.5            -         41.1            -  fail: negative slack

    Startpoint: rx_rst_n3 (input port)
    Endpoint: g_slice[3].u_slice/u_rx_status.target_value[3]$_DFFE_PP_
      628.2 ^ g_slice[3].u_slice/u_core_rx_reset.u_bypass/Y (AO22x1_ASAP7_75t_R)
      988.1   data arrival time
     1000.0   max_delay
      -21.5   slack (VIOLATED)

Cause and fix
-------------

Both levels' constraints bounded the reset pins at 1 ns in every mode. That
is one period of the slowest functional clock, which the minimum reset
length allows for the asynchronous assertion to settle (doc/plan.rst,
Resets). Each level alone met 1 ns, since each had its share of the path,
but the top's reset wiring (about 570 ps to slice 3) and the slice's own tree
added up to 1.32 ns. In shift mode every clock is the 4 ns test clock and
the minimum reset length is 36 ns, so the rule would allow 4 ns there.

A first fix set 4 ns in shift mode. The slice's sign-off run then failed its
constraint audit, which holds every ``set_max_delay`` to the specification's
longest bound of 1.4 ns::

    FAIL  sdc          23 of 24 items passed, 2613 s
            fail limits/shift: set_max_delay: 4 (at most 1.4)

The bound in shift mode is therefore 1.4 ns at both levels. The layout's own
mode is unchanged.

Result
------

Worst slack over the clocks of each kind, flat, in ps:

==============  ==============  ==============  ==============  ==============
mode            setup SS        hold SS         setup FF        hold FF
==============  ==============  ==============  ==============  ==============
func, core_clk  +17.4           +22.5           +159.4          +9.7
func, rx_clk    +110.9          +23.8           +160.6          +9.3
func, tx_clk    +133.1          +41.1           +364.4          +11.4
shift, 1 ns     -318.7          +22.5           +319.0          +9.3
shift, 1.4 ns   +81.3           +22.5           +421.1          +9.3
==============  ==============  ==============  ==============  ==============

In shift mode at 1.4 ns the worst setup is rx_clk3 (+81.3 ps) and tx_clk3
(+92.5 ps) at SS, both on reset paths into slice 3. Every other clock has at
least +184.0 ps.

The functional figures are those of the final layouts after the top's last
slew repair. The earlier table in runs/2026-12-25-boundary-fix.rst
(core_clk +21.0 ps at SS) was taken before that repair. The functional
boundary table is unchanged from that record within 1 ps for ``txf``,
``rxf`` and ``ctl``. ``sts`` differs by 15.4 ps (SS) and 22.0 ps (FF), and
``reset`` by up to 225.5 ps, for the reasons given there. Every clock tree
passes its skew and insertion limits in both modes.
