Scan port buffers at their pins
===============================

On release 2.0 the timing model of ``scan_in[7]`` missed flat timing by 11.9 ps at SS, because
its port buffer sat 115 um from the pin on a 142 um wire, which the model, written without the
driving cell, prices differently. ``buffer_ports`` adds the port buffers after the first placement
and the stitching, and the timing-driven placement then put them where their loads pulled them.

We first moved them at placement (runs s2, sA, sB and sC below, in a build folder of their own, at three threads, from release 2.0's ``4_scan.def``):
``place_scan_port_buffers`` in ``flow/scan.tcl`` puts each scan port's buffer on the free legal
site nearest its pin and fixes it there. ``buffer_ports`` leaves ``scan_en`` alone, since the
functional constraints hold it constant, so it gets a buffer of its own. Each chain also started
and ended near its ports where the dealing of clock-gate branches allowed: the start and end were
the two branches whose outer flops leave the farther end nearest its port, and where one branch
reached both ports and no pair came within 10 um, that branch was cut into a west and an east
half, at the cost of one hop between branches.

Port buffer distance from its pin at placement, in um:

==========  ===========  =====  ===========  ===========  =====
Port        Release 2.0  s2     Port         Release 2.0  s2
==========  ===========  =====  ===========  ===========  =====
scan_en     46.2         0.85
scan_in[0]  42.5         1.02   scan_out[0]  39.6         1.41
scan_in[1]  1.2          0.50   scan_out[1]  1.5          0.44
scan_in[2]  5.9          0.50   scan_out[2]  25.8         0.44
scan_in[3]  66.9         1.42   scan_out[3]  4.0          1.70
scan_in[4]  5.1          1.56   scan_out[4]  72.6         1.66
scan_in[5]  4.2          2.19   scan_out[5]  71.8         2.35
scan_in[6]  54.5         0.48   scan_out[6]  31.1         0.46
scan_in[7]  116.0        0.48   scan_out[7]  62.4         0.46
==========  ===========  =====  ===========  ===========  =====

For ``scan_en`` the release 2.0 figure is the first of two repair buffers on its net. All 17
buffers kept their cell and site through the clock tree and both routes of s2, where a rule of
the floorplan check held each within 3 um of its pin (2.35 um at most).

Chain ends at stitching, first flop to ``scan_in`` / last flop to ``scan_out``, in um:

===========  =========  =========  =========  =========  =========  =========  =========  =========
Chain        0          1          2          3          4          5          6          7
===========  =========  =========  =========  =========  =========  =========  =========  =========
Release 2.0  118 / 47   6 / 177    3 / 227    77 / 301   20 / 187   22 / 177   45 / 188   127 / 234
s2           4.9 / 11   6.3 / 4.3  3.2 / 2.6  24 / 40    22 / 18    11 / 6.6   4.6 / 1.9  4.3 / 1.9
===========  =========  =========  =========  =========  =========  =========  =========  =========

Chains 3 and 4 lie wholly in the central channel, 20 to 40 um from their ports. Hops between
clock-gate branches went from 169 to 174 (the cut branches of chains 0, 2, 3, 4 and 7), and scan
wire from 48,053 to 49,401 um.

Hold cells at global route varied from one placement to the next far more than the scan change
can explain: s2 (both changes) 1,642, sA (buffers only) 4,290, sB (chain order only) 496, sC (s2
without the ``scan_en`` buffer) 798, against 1,017 on release 2.0. The scan port paths hold 41
cells on s2 and 44 on release 2.0; the rest are reads from the macros and the parser, which
follow the core_clk macro lead of each tree (``runs/clock_tree_2.rst``). These runs used release
2.0's tree.

Taken with the new trees through the whole flow (run r3), the
placement with both changes did not route: detailed routing stopped between 45 and 80 violations,
and the ECO round's first routes left 370 and then 194. Any change to the placement rerolls the
routing of this netlist (``runs/placement_f900_2.rst``), so the release keeps release 2.0's
placement and chains, and the ECO round moves the buffers instead, on the routed block, where
each lands on a free site and no other cell moves. On release 2.0's placement with the new trees
(run r4) they land 0.38 to 4.89 um from their pins and their 34 nets route again with no
violation::

   scan: scan_in[7] buffer input269 fixed 3.24 um from its pin
   scan: scan_out[5] buffer output572 fixed 4.89 um from its pin
   scan: scan_en buffer scan_en_buffer fixed 3.22 um from its pin
   eco: 34 nets of the scan port buffers routed again

The ports at the ends of the central channel stand over the macro keep-out, and the rows beside
them are full on the routed block, so those buffers land farthest. On three ports the cell at the
pin is a hold cell or a repair buffer that global route put there, and it is moved in the same
way. ``make check-scan-buffers`` holds the first cell of every scan port within 5 um of its pin on
the final DEF, and fails on a copy with ``scan_in[7]``'s buffer moved 114.5 um west.
