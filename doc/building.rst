Building and checking
=====================

Make builds every level of the block from its own checkout, from synthesis
to GDS, signs each one off and builds the hand-off views. You run every
target from the root of the repository, and the output goes to ``build/``.

======================= ======================================================
target                  result
======================= ======================================================
``make synth``          synthesized netlist, ``build/flow/synth/qiu.v``
``make floorplan``      floorplan with macros, pins and keep-out
``make spares``         global placement and the spare cell clusters, with
                        their list in ``build/flow/spares.clusters``
``make detail``         scan swap, power grid, placement, spare cells, scan
                        stitch, repair
``make ci-flow``        the above and every check of the placed design
``make repair``         clock tree, routing and repair on extracted wires
``make gds``            ``make repair`` and the merged GDS
``make signoff``        ``make gds``, the whole sign-off of both revisions,
                        the 140 MHz grade, both metal revisions and the
                        512-entry derivative, every check of the project's
                        own with its bad case, and the hand-off views
                        (``SIGNOFF_FLAGS=--release`` for a release)
``make clock-report``   insertion delay and skew at both corners
``make power-split``    sign-off's power of the routed block by cell group,
                        spare flops and their leaves apart
``make hold-cells``     hold and delay cells by cause, and the scan links
                        under each hold floor held down by skew
``make check-final``    floorplan, layer and scan rules on the routed block
``make antenna-deck``   the kit's antenna deck on the routed base's GDS
                        (``antenna-deck-q512`` on the derivative's), which
                        fails on any marker; ``antenna-deck-bad`` shows that
                        it fails on an inverter input tied to long Metal2
``make scan-shift``     scan shift simulation of a netlist (``NETLIST=...``)
``make xcheck``         four-state reset check of the RTL and a netlist
``make picture-final``  a picture of the routed block
``make eco``            the ECO revision's database, netlist and GDS
``make signoff-eco``    the ECO layout, its sign-off, the clock-tree and
                        change-count check and the equivalence proof
``make views``          hand-off views of every revision in ``build/views``:
                        GDS, LEF, Liberty, netlists, SPEF and SDC
``make check-views``    pins, directions, edges and layers across the views
                        and the integration notes, the Liberty models
                        against the port budgets, and the grade's LEF
                        against the base's
``make grade-140``      the 140 MHz grade to its GDS in ``build/flow_140``
``make signoff-140``    the grade's whole sign-off and the project's own
                        checks on its layout
``make grade-140-T``    flow target T on the grade, for example
                        ``make grade-140-path-groups PATH_STAGE=final``
``make q512``           the 512-entry derivative to its GDS in
                        ``build/flow_q512``
``make signoff-q512``   the derivative's whole sign-off and the project's own
                        checks on its layout, with their bad cases
``make q512-T``         flow target T on the derivative
``make path-groups``    worst setup slack of each launching and capturing
                        unit of a stage (``PATH_STAGE=placed`` and so on)
``make metal-sources``  the codeword port mask's patched copies of the RTL,
                        model and testbench in ``build/metal``
``make metal-function`` testbench, coverage and mutants on the patched design
``make metal``          both metal revisions' databases, netlists and GDS in
                        ``build/metal`` and ``build/eco_metal``
``make metal-synth``    the patched RTL synthesized, sign-off's reference
``make signoff-metal``  both metal revisions' sign-off, their equivalence,
                        clock reports, routed floorplan checks, scan shift
                        and four-state checks
======================= ======================================================

Each stage reads the checkpoint of the stage before it and is redone only
when the content of one of its inputs changes. ``build/`` is never committed,
and you can make it a link to a folder with more room. The block is flat, so
no script times it across levels of a hierarchy.

Testbench runs
--------------

The testbench's runs are listed in each level's design file, with the queue
depth that the level's testbench must be built for. Besides those that the
testbench's own guide describes, it runs the cases ``pair_hazards``,
``queue_hold``, ``readout_fill``, ``predicate_order`` and
``predicate_restart`` in that order as one more run. They were written for
the mutants that other draws left alive (*Mutant draws of the released
logic*).
