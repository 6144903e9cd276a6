r07: first whole sign-off run of the routed shard
=================================================

The shard was taken through clock tree, global and detailed routing, fill
and the GDS merge for the first time, and the sign-off command was run on it
whole. Twenty checks passed, among them drc, lvs, routing, electrical,
equivalence and both hold corners. It failed on four items of our own:

::

    FAIL  structure    fail unread_input: 209 unread inputs not listed under [[allow]] ...
    FAIL  slack        fail setup/func/SS: -0.040476 ns (at least 0), rs_ready to
                       u_rs_out.g_entry[3].u_gate.u_icg/ENA; 5 of 20033 endpoints miss
    FAIL  ir           fail drop/VDD: 1.3414 % (at most 0.75), 9.39 mV at u_park.u_bank_low.u_macro
    ERROR record       runs/signoff.csv has no row for flow_shard

The unread inputs are the bits of the write-back bus that the merge does not
keep (20 to 0, 109 to 30 and 141 to 139 of each lane) and ``test_mode``. The
interface specification leaves them to the engines, so they are listed
under ``[[allow]]`` with that reason.

The setup miss is the gating check of the result FIFO's clock gates, whose
enable comes from ``rs_ready`` through six gates. The gates sit near the
root of the tree and see the clock about 180 ps before the registers, and
ICGx1 in the first flavour asks for 58 to 67 ps of enable setup at SS. The
tree step now swaps every clock gate to the SLVT ICGx1 (33 to 41 ps of
setup). The RTL takes ``rs_ready`` into the result FIFO's head gate enable without a
register, as the specification now states for this one input, so the margin
on that path is thin and is watched at every run.

The drop was on the two park macros at the east edge. They are 8.36 um wide,
so only one or two of the cell grid's M5 straps of each net crossed their
M4 supply bars. The macro grid now has its own M5 straps at a 1.08 um pitch,
joined to M6.

=========================  ============  ============
Figure                     r07           r08
=========================  ============  ============
setup, func SS             -40.5 ps      passed
IR drop VDD / VSS          1.34 / 1.25%  see r10
unread inputs              209 failing   listed
=========================  ============  ============

The bench, coverage, mutants and gate-level runs fail on ``+test=e1``, the
known erratum that the planned ECO mends; they belong to the testbench.
