=================================================
Run eco-xor-probe: front-end XOR on a moved cell
=================================================

``scripts/xor_frontend.py`` compares every layer below Metal1 of two GDS
files and exits with 1 on any difference. It was run twice against the base
GDS of run eco-04 (``build/flow/final.gds``): once on the ECO GDS of run
metal-02 (``build/eco/final.gds``), and once on a probe made from that ECO
GDS by ``tests/cases/xor_probe_move.py``, which moved one standard cell
instance east by one placement site:

.. code-block:: text

   moved sg13g2_sdfrbpq_1 from (1475.040, 362.880) um by 0.48 um in x

On the ECO GDS the script passed with exit code 0 in 108 s, and on the probe
it failed with exit code 1 in 133 s. The probe run printed the following
lines:

.. code-block:: text

   Activ.drawing            1/0             37       11.355
   GatPoly.drawing          5/0             26       14.178
   Cont.drawing             6/0            147        3.457
   pSD.drawing             14/0              6        1.204
   NWell.drawing           31/0              4        0.456
   19 front-end layers compared, 186 of the map absent from both files
   FAIL: 5 front-end layers differ

Both results are given below, as merged difference polygons per layer. Every
other layer of the 19 read 0 in both runs, because the flop draws nothing on
it.

=============  ==================  ==================
Layer          ECO GDS             Probe
=============  ==================  ==================
Activ          0                   37 (11.355 um2)
GatPoly        0                   26 (14.178 um2)
Cont           0                   147 (3.457 um2)
pSD            0                   6 (1.204 um2)
NWell          0                   4 (0.456 um2)
Exit code      0 (PASS)            1 (FAIL)
=============  ==================  ==================

The layers come from the kit's layer properties, in every datatype, less the
metal, via, top metal, MIM and passivation layers. A layer in either file that
the properties do not name is compared as well: the kit's SRAM views carry
235/4, which both files hold unchanged. nSD is named but is absent from both
files, since the kit's cells draw only pSD, so nothing was compared on it. A
file that cannot be read, a missing top cell or a layer properties file
without Activ, GatPoly, Cont, NWell, pSD or nSD stops the script with exit
code 2. That path was not exercised.
