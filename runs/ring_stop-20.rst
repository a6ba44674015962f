ring_stop-20: tile_queues clocked one buffer later (not kept)
=============================================================

On run tile_queues-19 (hold chains trimmed to 40 ps), the top's clock stage
put a BUFx6f ahead of tile_queues' clock pin, beside the tree leaf that
drives it, so that tile_queues' early registers such as the ready flags
would be clocked later (patch kept outside the repository's scripts).

The flow's final setup was 0.00 ps (met), and ``make flat-timing`` read::

  flat-timing: func slow setup -0.0136 ns (TNS -0.0369), hold 0.0207 ns (TNS 0.0000)
  flat-timing: func fast setup 0.2541 ns (TNS 0.0000), hold 0.0062 ns (TNS 0.0000)

Mean late clock arrivals of the flat session at SS: top 676 ps, lanes 695
to 708 ps, tile_queues 720 ps, so tile_queues moved later by about 15 ps,
and with it the die's mean that the flat session counts the port budgets
from. The misses were ``tile_inject_valid[1]`` into the class 1 ready flag
(-13.6 ps) and ``tile_inject_flit[526]`` (-12.7 ps). On both, the top's
hold repair had put a delay cell between the port buffer and tile_queues'
pin (an HB1 of 36 ps and an HB3 of 88 ps at SS), while the flat session
gave these inputs 27 and 41 ps of hold at FF: the top's own registers,
from whose mean its sign-off counts the port budgets, come 32 ps before
the die's mean, so the top sees these inputs' hold 32 ps worse and their
setup 32 ps better than flat timing. The later clock was taken back.
