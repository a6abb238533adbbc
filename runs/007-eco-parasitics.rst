Repair ECO on run 006
=====================

Run 007 tried the repair ECO (``flow/eco.tcl``) on the routed block of run
006, whose only sign-off miss was slew on two placement buffers. It was a
trial of the ECO's mechanics; run 006's database was not signed off after
it.

First attempt (007a)
--------------------

The script extracted parasitics in the same session as the edits. Repair
found the two slew nets (3 buffers) and 8 hold endpoints under its 10 ps
margin, 11 cells in all, and destroyed the wires of 1,816 nets around them.
The router's first pass then met violations everywhere:

.. code-block:: text

   Completing 50% with 664113 violations.
   Completing 60% with 1060379 violations.
   elapsed time = 00:06:06, memory = 27893.77 (MB).

``extract_parasitics`` re-encodes the routed wires it reads, and the
re-encoded wires are not the routed geometry. The run was stopped. The ECO
now extracts in a child session (``flow/eco_extract.tcl``) that writes no
database, and reads its SPEF.

Second attempt (007b)
---------------------

With the wires left alone, the same 11 cells and 1,816 nets gave:

.. code-block:: text

   Completing 40% with 842 violations.
   [INFO DRT-0199]   Number of violations = 2462.
   [INFO DRT-0195] Start 1st optimization iteration.

The first pass ended with 2,462 violations, the router reached 25 GB, and the
kernel stopped it for memory beside run 008's detailed route. Not run: the
later passes, fill, GDS and sign-off of this ECO. Run 008 made the ECO
unnecessary, since its flow left no miss (see run 008).

A separate finding: a commit that changed ``flow/config.mk`` while run 006's
database sat in ``build/flow`` made the next ``make eco`` start again from
synthesis and delete that database, since the stage hashes take the whole
configuration. Its routed database survived only as the ECO's copy.
