Bench figures of a 16-lane trial
================================

The decoder is built with 8 lanes. To print the figures that the 16-lane
limits were written for, we ran the bench on a scratch copy of commit
24981d0 with only ``LANES`` of the top set to 16, by
``signoff run signoff/madura_ldec.toml --only bench``.

=====================================  =======  ========
figure (bench run)                     8 lanes  16 lanes
=====================================  =======  ========
longest iteration (workload)           372      239
capacity, five iterations (workload)   47.08    72.93
capacity, two iterations (line_rate)   111.8    168.55
=====================================  =======  ========

The 8-lane figures are those of run release-1.0. At 16 lanes every run
passed its scoreboard, and eleven of the twelve failed only on the
performance counter of the longest iteration, which the bench expects at
the 8-lane value of 372 cycles::

    ERROR: counter 044 reads 239 (000000ef), expected 372 (00000174) under mask ffffffff

The trial was not synthesized or laid out.
