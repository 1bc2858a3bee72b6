=======================================================
Run rebuild-01: the released levels after the lane define
=======================================================

Commits 13b6866 (RTL and flow) and ad14b88 (bench), against tag v1.1.

The lane count of ``amf_core`` now comes from the design file's define
``AMF_LANES`` (2 without it), and the floorplan and finish stages gained
settings for the four-lane derivative. The released levels must still build
the layouts of release 1.1, so their netlists, early stages and bench figures
were compared with those of v1.1 in the same checkout.

The define is written on the parameter's own line. Yosys keeps each cell's
source line in its netlist, so a define block above the module moved every
line of ``amf_core.v`` and changed the netlist's content, though not its logic;
that version was stopped before it was compared and never committed.

Synthesis (``make synth eco-synth``, before and after the change):

.. code-block:: text

   d4e8bd0c906b5bfe034aa916bfd3d101a9265f0ee4789cbc557ed283d5571626  build/flow/synth.v   (v1.1 and after)
   d9f9180949d3617b04a3b69c5d220ee8df25c389eb9e270c76d38ff3388c7df7  build/eco/synth.v    (v1.1 and after)

Floorplan and global placement of the base (``make global``) with the
scripts of v1.1 (run base-global-ref) and with the new floorplan script (run
base-global-new) give DEF files that are identical byte for byte. Every later
stage script of the base is unchanged, except that the finish stage reads the
database named by ``FINISH_FROM``, which is ``closure`` for the base as
before.

Bench, ``signoff run --only lock,design,bench`` on amf_chip and amf_chip-eco,
at v1.1 (runs bench-ref-base and bench-ref-eco) and after the bench change
(runs bench-after-base and bench-after-eco). The FIGURE lines are the same in
all four:

.. code-block:: text

   run.test=short.log:FIGURE solve24_cycles 2643
   run.test=short.log:FIGURE sweep24_cycles 24590
   run.test=workload.log:FIGURE peak_end_ns 1606964
   run.test=workload.log:FIGURE peak_start_ns 1538691
   run.test=workload.log:FIGURE solve64_cycles 14400
   run.test=workload.log:FIGURE sweep64_cycles 65550

The 22 two-lane run logs also match line for line apart from the simulator's
timing lines. The two reference runs fail their lock check only because the
locked derivative limits are not in v1.1, which does not touch the bench.

Not run: a full rebuild of the base layout to GDS after the change. The
stages after global placement read the same scripts and the same database,
so they were not repeated.
