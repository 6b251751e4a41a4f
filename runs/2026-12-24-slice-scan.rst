Slice scan chains
=================

The scan chains of the slice (RTL 5c367ce) are stitched by location right
after global placement (``flow/d2d_slice/scan_stitch.tcl``). The scan
flip-flops were swapped in after the floorplan. Each flip-flop is put in the
domain of the clock port that its clock pin leads back to, through buffers
and clock gates. The flip-flops of a domain are cut by x into as many strips
of equal count as the domain has chains, and each chain runs down the west
half of its strip and back up the east half, two rows at a time, so that
both of its ends lie near the scan ports at the north edge. Every chain has
a buffer at each of its ports. SDFH has only QN, so every stage inverts.

======  ==========  ===========  ===============
chain   clock       flip-flops   wire (um, est.)
======  ==========  ===========  ===============
0       core_clk    1,418        1,297
1       core_clk    1,419        1,434
2       core_clk    1,418        1,606
3       core_clk    1,419        1,780
4       tx_clk      1,574        2,489
5       tx_clk      1,574        2,329
6       rx_clk      1,608        1,821
7       rx_clk      1,609        1,770
8       rx_clk      1,609        1,790
9       rx_clk      1,609        1,748
10      rx_clk      1,609        1,669
11      rx_clk      1,609        1,619
======  ==========  ===========  ===============

The chains hold 18,475 of the 18,566 flip-flops (99.5%). The other 91 have an
asynchronous reset, for which ASAP7 has no scan flip-flop, and stay out of
every chain. They are the pointers and their synchronizers, the reset
synchronizers and the valid flags that the specification resets
asynchronously.

=============================================================  ===========
flip-flops outside the chains                                  count
=============================================================  ===========
TX FIFO write and read pointers, binary and Gray               16
TX FIFO pointer synchronizers (meta and q, both ways)          16
elastic buffer write pointer (binary, Gray) and read pointer   12
elastic write pointer synchronizer                             8
handshake request and acknowledge toggles (three handshakes)   6
handshake synchronizers (meta and q, both ways)                12
reset synchronizers (meta and released, seven)                 14
``txf_ready``, ``txf_room``                                    2
holding buffer ``valid``, ``middle_valid``, ``tail_valid``     3
``sts_rx_active``, ``sts_tx_active``                           2
total                                                          91
=============================================================  ===========

No synchronizer stage is a scan flip-flop, so no chain starts or ends on
one. The script refuses a scan flip-flop named as a synchronizer stage and
one clocked from a port that has no chains. The ``scan_en`` tree was built by
the placement's design repair (1,010 nets after it), and shift paths are
given hold repair in the flow mode, where ``scan_en`` is free.

Not checked
-----------

The chains were not flushed in simulation, and the scan chain order is not
kept in the repository (it is in ``3_scan_chains.rpt`` of the build).
