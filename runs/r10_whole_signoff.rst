r10: whole sign-off runs of both levels
=======================================

Both levels were rebuilt from synthesis to GDS with the fixes of r07 to r09
and run whole, the shard first (35 min) and then the top (26 min), each with
``--record``. The project's flat scripts ran on the same views. Excerpts are
in r10_signoff_flow_shard.txt, r10_signoff_bianca_disp.txt and r10_flat.txt.

======================  ===============  ===============
Figure                  flow_shard       bianca_disp
======================  ===============  ===============
setup, func SS / FF     +37 / +182 ps    +69 / +280 ps
hold, func SS / FF      +10 / +9 ps      +47 / +11 ps
DRC, router markers     0, 0             0, 0
LVS                     passed           passed
static drop             0.53% (0.75)     4.94% (2.25)
cells, utilization      52,408, 59.7%    46,483, 76.8%
======================  ===============  ===============

Flat over both levels, setup and hold pass in func and shift at SS and FF
(func SS +48.9 ps setup, FF +12.1 ps hold). Insertion is at most 441 ps at
SS, but the skew at SS is 120 ps against 100, because the memories come in
40 to 60 ps before their registers after routing.

The top's drop is spread over the whole mesh and worst at the north-east
program tables, so its 1.6 um M8 and M9 straps are too narrow for 206 mW at
the stated bump array. That and the flat skew are open in signoff/pending.
The top's ``constant_output`` entry for ``dsp1_data[1]`` was added after
this run and was not rerun. Coverage, mutants, gate-level runs and the
bench fail at both levels only on ``+test=e1``, the known erratum.
