Partition detailed route on a new machine, stopped at eight violations
=====================================================================

The build folder was empty on a new machine, so the partition was rebuilt from synthesis on commit f5ff91d
(the partition's inputs are unchanged since 28225d2), at four threads and seven for the detailed route,
beside the top's stages at eight. Synthesis to global route repeated the earlier build's figures: global route met
setup by +20.5 ps and hold by +7.5 ps at FF.

The detailed route started at 16:47 and was stopped after 3 h 6 min, during its 47th pass. Violations after
each pass (``[INFO DRT-0199]``)::

    pass   0: 23372   5: 1543   10: 416   15: 154   20: 55   25: 37   30: 19   35: 19
    pass  36: 11      39: 8     40: 8     41: 8     42: 8    43: 8    44: 8    45: 8

The last eight stood from pass 39 to 45, while each "stubborn tiles" pass took about 25 minutes. They lie at
the partition's north pin edge between x = 31 and 40 um and y = 202 and 206 um, on M3 and M4 against the
supply nets (the router's report of pass 40)::

    violation type: Short
        srcs: net:net6843 net:VDD
        bbox = (36.6270, 203.2930) - (36.6300, 203.3270) on Layer M3
    violation type: Metal Spacing
        srcs: net:tx_block[306] net:VSS
        bbox = (36.5250, 205.1830) - (36.5400, 205.1840) on Layer M3

The first nine passes repeat those of the rebuild on b3b313d exactly (``lane_partition_rebuild.rst``), which
was stopped after its ninth pass. The route is therefore repeatable at seven threads, and with the partition's
present inputs it does not reach zero: the final database of the partition's earlier sign-off runs was built
on the converged route of 2cdf1c3 (eight threads, earlier inputs), with the later eco on top. A clean
``make`` does not yet rebuild the partition's final database. The run was stopped because it no longer
converged and its eco, final stage and sign-off run could not have finished in the time left; the partition
has no final database from this build. The spot lies under the partition's north
pins, which crowd between x = 25 and 65 um while the edge is 95 um wide. Pins on the north edge by 5 um of x
(from the partition's LEF of this build, 994 in all)::

    x  0: 42   5: 9   10: 16   15: 18   20: 35   25: 87   30: 70   35: 117
    x 40: 121  45: 122  50: 121  55: 122  60: 114  65 to 95: 0

The east 30 um of the edge carry no pins because the memory stands flush in the north-east corner and
``place_ports`` keeps pins off an edge where a macro lies against it. With two tracks between pins on M3 and
M5, the 994 pins fill most of the 65 um left, and the pin placer draws them toward the logic in x = 25 to 65
um. A floorplan that frees more of the north edge (the memory off that edge, or pins over it on M5) is the
next change to try; it restarts the partition from its floorplan.

The route now ends after pass 42 and removes the supply via stacks at these markers; see
``lane_partition_route_trim.rst``.
