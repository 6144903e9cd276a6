r14: make signoff on a clean clone
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
``0958d97``, whose build folder held only what CI leaves (the shard up to
detailed placement). It rebuilt both levels to GDS, ran the sign-off command
on the shard and then the top, and the project's flat, netsim, floorplan and
cell checks, in 72 minutes on 8 pinned cores. Every step exited 0.

The rebuild repeats runs r12 and r13 exactly: the final DEFs of both levels
have the same checksums as those of r12 and r13, the ``runs/signoff.csv``
that the clone's two runs wrote is identical to the committed one, and every
flat, chain, shift, reset and cell figure is the same.

::

    SIGNOFF OPEN flow_shard (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN bianca_disp (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
    flat clock SS: 46307 sinks, insertion max 431.9 ps (limit 590), skew 73.3 ps (limit 100), 0 unclocked
    flat func SS: setup WNS 28.5 ps TNS 0.0 ps, hold WNS 36.6 ps TNS 0.0 ps
    bianca_disp  scan-shift     PASS  bianca_disp: 36 chains shifted (exit 0, 7 s)
    bianca_disp  netlist-reset  PASS  bianca_disp: 8 control outputs known (exit 0, 3 s)

Both runs pass one check more than r12 and r13 (record), because the figures
they compare against were in ``runs/signoff.csv`` by then. The open items are
those of ``signoff/pending``, all from erratum E1.
