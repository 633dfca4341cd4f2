Line rate at 8 lanes
====================

We searched by simulation for the largest ``max_iter`` at which the 8-lane
decoder keeps up with D = 16 blocks sent back to back at 50 Mb/s. The
search ran on commit a40a84a::

    make -f Makefile -f scripts/line_rate.mk line-rate THREADS=2

It runs the bench run ``line_rate`` in the simulator with ``+max_iter=N``
for N = 2 to 6, once on the three committed blocks and once on a stream of
twenty blocks of the same kind that ``make_cases.py --blocks 20`` writes
into ``build/line-rate/cases``. Every run writes DEC_CONFIG with early
termination off and applies it over AHB, checks every record against the
reference model with the iteration field set to N, and reads DROPPED and
LOAD_INTVL from the final snapshot. A count keeps up when no codeword is
dropped and the decoder is idle at every block boundary.

Results
-------

======  ========  ==========  =======  ==========  ======  ===============  ==========  ====
blocks  max_iter  decoded     dropped  LOAD_INTVL  Mb/s    idle boundaries  least idle  run
======  ========  ==========  =======  ==========  ======  ===============  ==========  ====
3       2         48 of 48    0        790         111.80  2 of 2           17051       pass
3       3         48 of 48    0        1152        76.67   2 of 2           11259       pass
3       4         48 of 48    0        1514        58.34   2 of 2           5467        pass
3       5         48 of 48    0        1876        47.08   0 of 2           0           fail
3       6         45 of 48    3        2238        39.46   0 of 2           0           fail
20      2         320 of 320  0        790         111.80  19 of 19         17051       pass
20      3         320 of 320  0        1152        76.67   19 of 19         11259       pass
20      4         320 of 320  0        1514        58.34   19 of 19         5467        pass
20      5         319 of 320  1        1876        47.08   0 of 19          0           fail
20      6         271 of 320  49       2238        39.46   0 of 19          0           fail
======  ========  ==========  =======  ==========  ======  ===============  ==========  ====

The largest count that keeps up is 4, and firmware sets ``max_iter`` to 4
or less for line rate. Lines from the logs at five iterations::

    max_iter_5_short.log
    line rate: max_iter 5, 48 of 48 codewords decoded, 0 dropped, LOAD_INTVL 1876 cycles, 47.08 Mb/s, decoder idle at 0 of 2 block boundaries, least idle 0 cycles
    ERROR: the decoder was idle at only 0 of 2 block boundaries, so it falls behind the line

    max_iter_5_long.log
    ERROR: 1 decoded records lost, the first with status 0000571e (tag 30, decoded, data 1, iterations 5, copies 1, reason 0) (records.hex line 5435)
    ERROR: counter 02c reads 1 (00000001), expected 0 (00000000) under mask ffffffff
    ERROR: 1 codewords dropped at line rate

Cause
-----

A D = 16 block lasts 12,912 samples, or 29,701 ``dec_clk`` cycles. At four
iterations its 16 decodes take 16 x 1,514 = 24,224 cycles, and the decoder
waits about 5,470 cycles for the next block, so every block finds it as
the first one did. At five iterations they take 30,016 cycles, 315 more
than the block. The decoder is never idle and the queue grows at every
block. The soft buffer's pages absorb the backlog until the 18th block
(tag 30 of the second tag round), where the first codeword is dropped.

Three blocks are too few to show that drop, so the run also fails when the
decoder is busy at a block boundary. The design review had expected the
drop in the third block from the page rate over 8 windows, which leaves out
the 624 header samples of each block. Its row M6 now gives the measured
block.

Sign-off with the new run
-------------------------

``signoff run signoff/madura_ldec.toml --only design,bench -j 2`` passed on
the same commit. All twelve runs took 6.1 s together in Verilator, against
4.6 s for the twelve runs before ``line_rate`` was added and ``depths``
and ``fades`` became ``depths_fades``. The bench figures were
``capacity_two_iterations_mbps`` 111.80, ``iteration_cycles`` 372 and
``capacity_mbps`` 47.08. Coverage passed with 98.8% of lines and 96.0% of
branches, as before.

Not checked
-----------

* The forced runs expect the model's two-iteration outcome for every
  codeword. At the run's noise every codeword decodes at each count tried,
  so no record differed for that reason.
* The search ran on the RTL only. Gate-level runs and the mutant check
  have not been repeated with the new run list.
* Four iterations were run for twenty blocks. Because the decoder idles
  at every boundary, each block repeats the state of the one before.
