=====================================
Metal-only change: HOLDOFF to 24 bits
=====================================

Release 1.2 widens ``HOLDOFF`` and the holdoff counter from 16 to 24 bits (specification, "Holdoff range"). The
base layers of release 1.1 are fixed, so the change is made in metal only. It takes spare cells that release 1.1
already holds, and no cell is added, removed, resized or moved. This note describes how the change is built and
checked. The results are in the run records eco-3 and signoff-10, and in the release note.

Sources and base
================

``rtl/`` and ``tb/`` hold release 1.2. The base layout is built from the sources of release 1.1, which ``make
base`` recovers into ``build/base/`` by applying ``eco/release_1.1.patch`` to copies of ``rtl/``, ``tb/`` and
``design.json``. The patch is written by ``scripts/base_patch.sh d1cbfca``. The copies are checked against the
release's hashes in ``eco/release_1.1.sha256`` (written by ``scripts/base_manifest.sh``), and ``make
base-check`` compares the routed DEF, the database and the synthesized netlist of the base with those of run
base-1, byte for byte. Every layout stage runs with 8 threads whatever ``THREADS`` says, because placement and
routing follow the thread count.

The new RTL is synthesized twice with the base's settings:

- with the whole library (``build/eco/synth/ztu.v``), the netlist that sign-off compares the change with;
- with only the spare kinds, for a 5 ns period (``build/eco/spare/ztu.v``), as the source of the patch. At the
  constraints' own periods the counter's borrow became a chain of eleven gates that missed setup once its cells
  lay a cluster apart (run eco-1).

Deriving the patch
==================

``scripts/eco_patch.py`` compares the base's routed netlist with the spare-kind netlist and writes the patch as
connection edits (``build/eco/patch.tcl``), a record of the spares taken (``build/eco/record.json``) and the list
of pins whose paths the change makes (``build/eco/pins.txt``).

Both netlists are simulated with the slow Liberty functions on 5,120 patterns. The free variables are the input
ports and the outputs of registers (paired by name), latches and SRAMs, with ``scan_en`` held at 0. Most groups of
patterns draw each bit with a bias (0.5, 0.94, 0.06, 0.99, 0.01), and two draw each bus as a word below 16 or 64,
so that address decodes and wide zero tests are hit.

- A changed point is a register data pin, a clock gate enable or an SRAM input whose cone in the new netlist
  reads a new register, or whose signature differs from the base's. A register that the base lacks is new.
- Where a single new register bit changes a point and the point's old function holds with that bit at 0, the
  point becomes the old net OR (the bit AND the difference), or XOR where the two can meet. The difference is
  matched to a base net. The read-back of ``HOLDOFF`` bits 23 to 16 takes 16 gates this way, from the read select
  that bits 15 to 0 already use.
- Other points take the cone of the spare-kind netlist, cut where a net equals a base net or its complement.
  A cut whose support has at most 22 variables is proved by truth table, and a larger one needs at least 16 ones
  and 16 zeros in its signature. Cuts never take nets that change with ``scan_en``, constants, outputs of tie or
  delay cells, clock nets, kept trees or spares. Synthesis buffers are dropped. An input port is taken from its
  buffer tree, never from the pin.
- A new register takes a spare flop whose clock comes from the same root gate as the new register's leaf gate,
  nearest to the register's sibling bits. The spare flops sit on the ungated branch, so a MUX2 holds each new bit
  with the leaf gate's enable (the patched enable, for the counter) on its select. The flop's ``RESET_B`` moves from
  its tie to a leaf of the reset tree whose function equals the new register's reset, with at most 8 loads after
  the change. ``SCD`` and ``SCE`` are not touched, so the scan chains keep their order and members. The flop's
  output net is renamed to the register's name (``u_trigger/hold_count[16]``), by which the checks pair it.
- Gates are bound to free spares of their own kind, first nearest to the centre of the pins that they connect,
  then by moves and swaps that shorten the connections, weighted by the depth of the logic through each gate.
  Where equal base nets exist, each input takes the nearest with room for a load.
- New loads are driven in groups of at most four, by a spare buf_2 near each group. A base net that keeps its own
  loads and gets new ones more than 80 um away gets a spare buf_2 beside its driver, which is sized for its own
  loads only.
- Constants come from the bound cell's own cluster ties. The script fails when a kind runs out.

Layout
======

``flow/eco.tcl`` reads the routed database of the base, opens incremental global routing, applies the patch and
removes the old wires of every net whose pins changed. The flag that keeps spares, ties and reset trees away from
repairs is lifted from each edited cell and net, because the database refuses to edit them and the router leaves
kept nets alone. It is set again once the routes are done. Global routing ends incrementally and fails on any
overflow. Detailed routing runs without the router's antenna cure, which would add diodes. Antenna violations are
then repaired with metal bridges alone and the nets routed again. The stage fails if any antenna violation is left,
if any changed net with two pins or more has no wire, or if the number of cells differs from the base's. The fill of
the base is not touched. Supplies are connected, and the stage writes ``build/eco/final.odb``, ``final.def`` and
``final.v``. ``make eco-views`` writes the GDS and the hand-off views of the change, as for the base.

``make eco-netlist`` writes the patched netlist before routing, which you can simulate or compare on its own.

Reports and checks
==================

- ``make eco-timing`` times the worst setup and hold path through every pin in ``pins.txt`` at the slow and fast
  corners, one corner a session, on the change's extracted parasitics. It fails on a negative slack or a pin with
  no timed path.
- ``make eco-report`` compares the two DEFs: cells (it fails on any cell added, removed or changed in master or
  place), spares taken by cluster and kind, nets rerouted (with the neighbours that the router moved but whose
  pins are unchanged), the layers whose shapes changed, which are the masks that the change costs, and the new
  nets' wire.
- The spare report, the tree report and the leaf gate report read ``record.json``. Taken spares must be connected
  as recorded, taken flops must take their reset from a leaf of their own domain's tree, and free spares keep the
  rules of release 1.1. Reach and coverage are reported for the free set.
- ``make eco-cases`` shows the change report refusing a base with one cell moved, the timing refusing a pin that
  the layout lacks, and the flop naming refusing a record whose flop the netlist lacks.

Sign-off
========

``signoff/ztu_eco.toml`` (name ``ztu-eco``) judges the change. It includes the locked limits unchanged, names the
new RTL through ``design.json`` and the netlist synthesized from it, and has a ``[frozen]`` table with the base's
routed DEF as start, keeping ports, pins, pin order, outline, clock tree and base layers. Its goals hold
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` to 0 and record ``nets_rerouted``.

``make signoff-eco`` builds the base, checks it against release 1.1, applies and routes the change, writes its
views, runs the sign-off of the change and then the project's own checks on the change's layout. ``make
signoff-base`` runs the base's own sign-off (``signoff/ztu.toml``) and checks as release 1.1 did. ``make
release-eco`` runs the sign-off of the change under the release bars. From release 1.4, ``make signoff`` goes on
to the change of release 1.4 on this layout (``doc/eco_disarm.rst``).
