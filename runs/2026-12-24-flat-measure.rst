First flat measurements of the port
===================================

The routed slice (``6_final.v`` and its extracted SPEF, read once for each of
the four copies) was linked under the placed top, whose netlist and
parasitics were estimated from ``hackberry_d2d_placed.def`` (``make
measure``). The top has no clock tree yet, so every core_clk figure below
shows the bare port buffer driving 47,750 clock pins, and the top placement
changed between runs of the same day by a few picoseconds of slack.

Results
-------

=========================================  ==============  ==============  ===========
figure                                     slow            fast            limit
=========================================  ==============  ==============  ===========
core_clk setup slack, flat (top view)      -4962 (-4960)   -1825 (-1824)   0
rx_clk0 to rx_clk3 setup slack, flat       -200 to -107    +163            0
tx_clk0 to tx_clk3 setup slack, flat       -133 to -23     +219 to +360    0
core_clk skew / insertion                  1724 / 3883     668 / 1717      120 / 650
tx_clk skew / insertion, each slice        6.5 / 171       6.7 / 105       60 / 380
rx_clk skew / insertion, each slice        9.4 / 224       10.3 / 136      60 / 380
Gray bus delay, worst                      129             58              500
Gray bus skew, worst                       3.5             2.0             80
=========================================  ==============  ==============  ===========

Flat and top-view slack agree on core_clk but not on the PHY clocks. The
worst flat paths of rx_clk0 and tx_clk0 end at ``scan_out[11]`` and
``scan_out[5]``, from the last flip-flop of a slice chain through the slice's
output routing and a port buffer of the strip:

.. code-block:: text

   Startpoint: g_slice[0].u_slice/u_elastic_buffer.g_entry[3].g_group[3].group_data[124]$_DFF_P_
   Endpoint: scan_out[11] (output port clocked by rx_clk0)
        273.2  273.2   clock network delay (propagated)
                870.0   data arrival time
               -200.0   slack (VIOLATED)

The top's own view puts the same clocks 150 to 200 ps better. The slice's
timing view is therefore suspected to be short on its scan-out arcs, which
the next slice views must show or clear. The Gray buses, the tx_clk and rx_clk trees of every slice, the SLVT
share (7.0% in the slice, 3.1% of the top's own cells) and the channels
(8.06 um) meet their limits.

Not measured
------------

IR drop is read from the sign-off reports of each level, and neither level
has had a whole sign-off run yet, so both rows are missing. The latency
spread is missing because the top testbench's retrain run stops at the
fifteenth retraining (link not active after 4000 ns) before it prints the
figure. The slice's utilization is 80.9% on its final layout, over the 70% to
80% band of the placed slice. core_clk skew and insertion across the
hierarchy wait for the top's clock tree.
