tile_queues-23: inject selects left at their budget in synthesis (trial)
========================================================================

This trial asked whether tile_queues keeps its release outline width
(186.246 um, with 187.056 um the most that the die holds) when synthesis
tightens only the late tile inputs. The synthesis constraints timed the
valid and eject ready at 870 ps and left the inject selects at their
240 ps budget. Everything else was as in run tile_queues-22.

Synthesis gave 19,516 cells and 22,655.8 um2 (run tile_queues-22:
20,177 cells and 22,751.5 um2), and the outline came to 186.624 by
151.470 um. The flow's global route then read -128.5 ps of setup, the
change stage took 40 minutes of repair and routing, and the final layout
read -113.6 ps. Timed with the static timer on its own extraction
against the grade's constraints, the final layout read::

  -81.7 ps  g_class[*].u_inject.* to inject_head_header (112 endpoints)
  -55.3 ps  ctl_inject_class to inject_flit (351 endpoints)
  -53.0 ps  ctl_inject_pop to inject_flit (189 endpoints)
  +50.0 ps  tile_inject_valid to the hold clock gate enables

The inject bus mux came back in the merged form, with the selects
entering the first of three gates. The head outputs read 129 ps worse
than in run tile_queues-22 with the same RTL for them. The registered
head selects are not held in the south band with the prefetch counts
and head pointers, and the placer is free to put them anywhere. The trial
was not kept and was not signed off.
