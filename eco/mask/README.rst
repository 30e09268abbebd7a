Codeword port mask
==================

The metal revisions ``qiu_metal`` and ``qiu_eco_metal`` add the register
``CW_MASK`` at CSR offset 0x28, whose bit n-1 holds the trigger of codeword
port n low while its queue goes on as before. *Timed-issue quantum
instruction unit* (section Codeword port mask) and *Interface of the quantum
instruction unit* (sections Host port and Codeword port mask) specify it.

The released ``rtl/``, ``model/`` and ``tb/`` do not change, so that make
still rebuilds the frozen layouts from them. The mask is kept here as three
patches, which make applies to copies in ``build/metal``:

================= ============================ ================================================
patch             copies                       change
================= ============================ ================================================
``rtl.patch``     ``qiu_host.sv``, ``qiu.sv``, the ``cw_mask`` register on ``clk`` with the
                  ``qiu_queue.sv``             core reset, its read-back, one bit to each queue,
                                               and ``cw_trigger <= play && !queue_clear && !mute``
``model.patch``   ``qiu_model.py``,            ``PortMask``, the mask at START and writes done
                  ``test_model.py``            at the end of a cycle, muted plays, and their
                                               unit tests
``tb.patch``      ``qiu_tb.sv``                the ``mask`` run, the expected mask in the port
                                               checker, and offset 0x28 in the ``ahb`` run
================= ============================ ================================================

The copies of the other RTL files are not made, and ``design_metal.json``
names the released ones. ``build/metal/tests`` points at ``tests/``, so that
the patched unit tests find the cases and generators.

Building and checking
---------------------

============================ =================================================
command                      result
============================ =================================================
``make metal-sources``       the patched copies. It stops when a hunk does not
                             apply exactly, with no fuzz and no offset
``make metal-sources-bad``   the same on a copy with a changed queue, which
                             must fail
``make metal-model``         the patched model's unit tests
``make metal-function``      lock, design, testbench, coverage and mutants of
                             ``signoff/qiu_metal.toml`` on the patched design
``make metal-bench``         every run of the patched testbench in the
                             simulator, in four states, one log each in
                             ``build/metal/bench`` (``METAL_RUNS=mask`` for one)
============================ =================================================

``make ci`` runs all of these but ``metal-bench``. ``signoff/qiu_metal.toml``
has the base's modes, macros, inserted scan ports, allowed inputs, crossings
and coverage exclusions, and so far none of the layout files.

The mask run
------------

The bench copy adds the run ``+test=mask`` and keeps every other run as it
was. Its port checker holds the expected ``CW_MASK`` and takes a new value
from the edge that the interface gives: the write is done at the fourth
``clk`` edge after the ``hclk`` edge that raises the request, and the trigger
registered at the edge after that is the first with the new value. A trigger
on a masked port fails the run. An entry due on a masked port must load its
codeword with the trigger low and counts as played for the timeline. The
``ahb`` run reads offset 0x28 as ``CW_MASK`` (all ones written read 0x7F)
and checks the unused offsets from 0x2C.

============================ ========================================================
part                         what it checks
============================ ========================================================
read-back                    reset value 0, each of the 32 bits written alone, the
                             upper bits reading 0, two patterns
``codeword_burst``           every queue plays every cycle while the mask moves from
                             port 1 to port 7 and is cleared. At each write, each port
                             whose bit changes must have an entry in the cycle that
                             keeps the old value and in the first with the new one
``mask_burst``               port 3 muted from about stamp 130 to 500, across its
                             late, pended and failed entries. ``LATE``, ``PENDED``
                             and ``STICKY`` are read while it is muted, and counts,
                             codewords and the timeline at idle match the case
core reset                   port 3 muted, ``rst_n`` in mid-traffic, a ``CW_MASK``
                             write in the first ``hclk`` cycle after the release
                             (ERROR), ``CW_MASK`` 0 once accepted, and a whole run
                             with port 3 playing
fabric reset                 port 3 muted, ``hresetn`` in mid-traffic, a read at the
                             first edge after the release (OKAY, 4), then a second
                             fabric reset and a write of 0 at the first edge, which
                             must unmute port 3 at the edge the rule gives
============================ ========================================================

The run takes 0.8 s of the 20 s that all eleven runs take in Verilator, and
all eleven pass in ``make metal-bench`` as well.

Results
-------

``make metal-function`` at the commit that added the mask run gave:

======================== ==================================================
check                    result
======================== ==================================================
bench                    11 of 11 runs pass, ``FIGURE ipc`` 1.98,
                         ``queue_rate`` 1.00, ``feedback_cycles`` 4
coverage                 748 of 748 lines and 312 of 312 branches (the two
                         exclusions of ``qiu.toml``)
mutants                  30 of 30 and 20 of 20 caught
======================== ==================================================

No mutant of that draw lies in the mask logic. Two other draws
(``--seed 2`` and ``--seed 3``) caught 24 of 30 and 18 and 19 of 20. The two
mutants that they put into the mask's offset decode were caught, and every
survivor lies in the released logic: the released design with the released
testbench leaves the same eight survivors with ``--seed 2``.

The run was also tried on seven changed copies of the patched RTL, each of
which it must fail:

======================================================== =================================================
change                                                   first error of the mask run
======================================================== =================================================
mute taken one ``clk`` edge late                         queue 1 played while its CW_MASK bit is set
new value used in the cycle of the write                 queue 1 codeword changed without a trigger
codeword not loaded while muted                          muted queue 1 loaded the old codeword
register reset by the fabric reset                       queue 3 played while its CW_MASK bit is set
register not reset by the core reset                     CW_MASK 4 after the core reset
late count stopped while muted                           LATE read 0 while port 3 is muted, expected 1
bit n-1 wired to port NUM_QUEUES-n+1                     queue 1 played while its CW_MASK bit is set
======================================================== =================================================

Not run yet
-----------

The mask runs on the RTL only. The gate-level runs, equivalence and the
layout checks of the metal revisions need their layouts, which the ECO
script on the spare cells makes.
