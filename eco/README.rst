Functional ECO of the flow shard
================================

A functional ECO changes the logic of the routed, frozen shard without a new
layout. The patched RTL is synthesized as usual, the registers whose next
state changed are found, and only their changed fan-in is copied into the
routed database. Every other cell keeps its place and every other net keeps
its wire as far as the router allows. The ECO then goes through the same
final, GDS, abstract and equivalence rules as the shard itself, with its own
level folder.

Running it
----------

The make include ``eco/eco.mk`` adds one target for each step. Each step is
a level make whose level folder is ``ECO_DIR``, so its results sit where the
level rules expect them (``synth/netlist.v``, ``final.odb``, ``abstract/``,
``equiv/``). A run of every step is::

    make eco ECO_PATCH=eco/e1.patch ECO_DIR=build/eco1

==================  ==========================================================
Variable            Use
==================  ==========================================================
``ECO_START``       routed shard to start from (``build/flow/flow_shard``)
``ECO_BASE``        synthesized netlist of that shard (its ``synth/netlist.v``)
``ECO_PATCH``       RTL patch, applied with ``patch -p1`` (``eco/e1.patch``)
``ECO_DIR``         output folder (``build/eco1``)
``ECO_SOURCE``      folder that holds the ``rtl/`` and ``sim/`` to patch (``.``)
``ECO_NAME``        start of the names of new cells and nets (``ECO_DIR``'s name)
``ECO_PATTERNS``    random patterns of the signatures (2048)
==================  ==========================================================

``FLOW_THREADS`` and ``FLOW_CPUS`` apply as for the rest of the flow. The
start folder is only read.

Steps
-----

================  ===================================  ==========================================
Target            Script                               Writes (in ``ECO_DIR``)
================  ===================================  ==========================================
``eco-rtl``       ``patch``, in eco.mk                 ``rtl/`` (patched copy), ``flow_shard.json``
``eco-synth``     the level's synthesis rule           ``synth/netlist.v``, ``synth/stages``
``eco-cones``     scripts/eco_cones.py transplant      ``cones/edits.txt``
``eco-place``     flow/eco_place.tcl                   ``eco_place.odb``, ``eco_place.changes``
``eco-repair``    flow/eco_repair.tcl                  ``eco_repair.odb``, ``eco_repair.changes``
``eco-groute``    flow/eco_groute.tcl                  ``eco_groute.odb``
``eco-droute``    flow/eco_droute.tcl                  ``eco_droute.odb``
``eco-final``     the level's final rule               ``final.odb``, ``.def``, ``.v``, ``.spef``
``eco-gds``       the level's GDS rule                 ``final.gds``
``eco-abstract``  the level's abstract rule            ``abstract/`` (LEF, Liberty a corner)
``eco-equiv``     the level's equivalence rule         ``equiv/final.pass``
``eco-report``    scripts/eco_cones.py report          ``reports/eco_changes.txt``
================  ===================================  ==========================================

eco-rtl copies the sources and applies the patch. A patch that needs fuzz or
an offset is refused, because it was made against other sources. The design
file copy lists the patched files, and the level make synthesizes them with
the shard's own script and settings.

eco-cones compares three netlists: the routed start, its own synthesized
netlist (the base) and the patched one. Registers, macros, clock gates and
ports match by name; a register whose name suffix of cell kind changed
(``$_SDFF_PP0_`` to ``$_SDFFE_PP0P_``, say) matches by the rest of its name.
All three are simulated on the same random patterns (a third uniform, a
third sparse with each bit 1 at a chance of 1/16, a third dense at 15/16, so
that wide compares are met; with uniform patterns alone the ten-bit index
compare of e1.patch was never met and no pin was found changed), with the matched
sources taking the same values, ``scan_en`` and ``test_mode`` held at 0, and
the cell functions taken from the Liberty files. An input pin of a register,
macro or clock gate, or an output port, is changed when its signature in the
patched netlist differs from the base. A change that random patterns can
miss, such as the carry into the top bits of a counter, shows on other bits
of the same bus, so every other pin of a bus with a changed bit is proved
equal or different by SAT. The cone of each changed pin is then walked back
in the patched netlist. A start net that SAT proves equal to the patched
net is reused (the nearest one, by the start's placement), a complement is
reused through a new inverter where that saves cells, and otherwise the
gate is copied. The edit list ends with the start cells that drive nothing
once the pins are reconnected, and with the registers that take the name of
the new synthesis (one whose cell kind suffix changed), so that checks
against the new netlist pair them by name.

eco-place removes the fill, applies the edit list with odb, puts each new
cell at the mean of what it connects to and legalizes with every start cell
locked. It fails if a start cell moved. eco-repair reads the start's SPEF
for each corner over a placement estimate, sets ``dont_touch`` on every cell
and net that the change did not touch, and repairs design rules, setup and
hold (with ``HOLD_SLACK_MARGIN``). The logic gates that drive start nets
with new loads stay free, so that a reused net can get a stronger driver,
and the start cells are locked while new cells are legalized. eco-groute
destroys the wires of the changed nets inside an incremental global route,
which gives them new guides. eco-droute routes them, repairs on extracted
wires under the same ``dont_touch`` marks, with the held cells locked, and
runs the router's checks.

The final, GDS, abstract and equivalence steps are the level's own rules.
Their input ``9_droute.odb`` is a link to ``eco_droute.odb``, and make is
told not to remake it (``-o``). The equivalence run compares the routed ECO
netlist with the patched RTL, with the patched synthesis stages as hints.

eco-report compares the start's DEF with the final DEF instance by
instance: cells added, removed, resized (other master) and moved (other
place or orientation), and nets rerouted (other wiring, or added or removed
with their wiring), as the sign-off ``[frozen]`` check counts them. Fill is
counted apart, since filler names follow their place. A renamed register
counts as added and removed, as in the sign-off, and is listed as renamed.
The report lists the added, resized, removed and moved cells by name
pattern.

Special cases
-------------

The transplant refuses, with exit status 1, a register, macro or port that
matches nothing on the other side, a master that no Liberty file holds, a
logic cell output without a function, a combinational loop, a change of a
register's clock, and a pin whose signatures agree but that SAT can neither
prove nor refute. A base netlist from other RTL than the routed start fails
on the first of these, since its registers differ.

eco-droute fails when routing, antenna or rule violations are left, and
then writes its database as ``eco_droute_failed.odb`` instead. The router
can stop on a pin of an untouched net that a new cell has left with no way
in. The cure is to destroy that net's wire too, in eco_groute.tcl, and run
both steps again.

An output port whose function changes keeps its net. The start's own loads
of that net move to a net of their own with the old driver, and a new buffer
from the new function drives the port.

Results of a run
----------------

The step logs are in ``logs/`` and each layout step prints a line that
starts with its name: cells and nets added, pins reconnected, cells and nets
removed and registers renamed (eco_place), cells held and cells added or
resized by the repair (eco_repair), wires destroyed and nets left without a
guide (eco_groute), and violations after the route and at the end
(eco_droute). The worst setup and hold slacks of each corner are printed as
``eco slacks`` lines, and ``reports/`` holds the usual stage reports.

The transplant reuses a start net only where the patched netlist has a net
of the same function. Synthesis is free to fold a patch's logic into its
neighbours, so e1.patch keeps the frozen select's result and the four lane
compares with ``(* keep *)``; without them the transplant copied the bank
multiplexers again (2,653 cells added and 1,607 removed, against 1,333 and
none).

The top
-------

``eco/eco_top.mk`` copies the frozen top's routed files into
``build/eco1_top`` and merges its GDS again with the ECO'd shard's
(``make eco-top``); ``make eco-top-design`` writes the top's design file over
the patched RTL. ``make eco-top-same`` checks that the top's DEF, netlist and
SPEF are byte for byte the frozen top's, and fails otherwise (seen with
``ECO_TOP_START=build/eco1``).

Checks over the ECO'd hierarchy
-------------------------------

``make eco-flat`` and ``make eco-netsim`` run the flat timing and the netlist
checks with the ECO'd shard in all four places (results under
``build/eco1/flat`` and ``build/eco1/netsim``), and ``make eco-s1-paths`` the
S1 path report with the ECO's own path.

The transplant runs itself again under a fixed hash seed
(``PYTHONHASHSEED=0``), since the order of Python's sets of names decides
among equal nets: a clean-checkout run of an earlier version added 1,353
cells where the working copy had added 1,333 from the same inputs.

The transplant needs ``python-sat`` (``pip install python-sat``).
