Nikawiy-PSC antenna check in the flow
=====================================

Run R21 left one net of the frozen top over the met4 side-area rule, and the top
after the late change, an ECO of that database, kept it. Sign-off's antenna check
read it, while the router's own check and repair had passed it. Release 2.2 judges
the routed wires by sign-off's check in every routed stage and lays the tops out
again.

Cause
-----

Both checks read the same DEF and LEFs (the SRAMs' run-time copies state a gate area
of 0.06 um2 on each input). On R21's ``build/psc/final.def``, ``check_antennas -net
net1300 -verbose`` gives:

==========================  ======================  ======================
net1300 at its met4 layer   router's check          sign-off's check
==========================  ======================  ======================
partial side-area ratio     439.47                  434.53
allowed                     3,436.16                400.00
verdict                     passes                  VIOLATED
==========================  ======================  ======================

The router credits the diffusion of the net's driver (``rebuffer1300/Y``) at met4,
and sign-off's check does not. The router's repair judges by its own check, so
neither it, at a ratio margin of 50%, nor the ECO stage's rounds saw the net.

Mend
----

The partition's detailed route, the partition ECO and the top's ECO stage write the
routed DEF, judge it with sign-off's check in the open place-and-route tool
(``flow/common/antenna_judge.tcl``), and put a diode beside each gate pin that it
names, outside the outline where the pin is a macro's. Every other cell is locked
while the diodes are legalized, the nets are routed again, and the wires are judged
once more, for up to four rounds (``antenna_judged_rounds``). A pin left after the
rounds stops the stage. ``make antenna-check`` (with ``antenna-check-eco``, the release
top's in ``checks-metal`` and the grade's among its layout checks) judges each level's
final DEF the same way, and ``make signoff`` runs them all.

Runs
----

A1: the antenna stage of commit 8e2ac63 (``flow/common/antennas.tcl``) by hand on R21's ECO database of the frozen
top (``build/psc/10_eco.odb``), at four threads, 3 min 58 s.

=====  ==========================================  ===============================
round  net1300 by sign-off's check                 step
=====  ==========================================  ===============================
0      met4 side area 434.53 against 400           one diode 4 um north of the pin
1      met4 side area 1,105.47 against 400         a second diode beside the first
2      met4 side area 115.87 against 400; met5     none
       192.20 against 3,783.92
=====  ==========================================  ===============================

The first diode was joined to the net through met5 only, so at met4 sign-off's check
gives it no credit, and the new route ran longer on met4. The second round moved the
long run to met5, where both diodes count. The check on R21's ``final.def``

.. code-block:: text

   antenna check: /var/cache/g33/rel21/psc/final.def, 1 nets in violation, FAILS
   Net: net1300
     Pin:   u_pix_sram2.u_macro/din0[10] (sky130_sram_2kbyte_1rw1r_32x512_8)

and the two cuts of net1300 (``scripts/antenna_case.py``) are its cases: R21's wires
fail ``antenna-check-fault``, and A1's pass ``antenna-check-case``.

R22 (release 2.2, ``runs/release.rst``) built every level from an empty build folder.
The frozen top's ECO stage found the same net and cleared it in two rounds, as in A1:

.. code-block:: text

   antennas (eco_0): 1 nets and 1 pins in violation by sign-off's rule
   antennas (eco_0):   net1300 u_pix_sram2.u_macro din0[10]
   antennas (eco): round 1, 1 diodes, 1 nets routed again
   antennas (eco_1): 1 nets and 1 pins in violation by sign-off's rule
   antennas (eco_1):   net1300 u_pix_sram2.u_macro din0[10]
   antennas (eco): round 2, 1 diodes, 1 nets routed again
   antennas (eco_2): 0 nets and 0 pins in violation by sign-off's rule

The partitions, the partition ECO, the release top and the grade's levels had
nothing to repair (round 0 found no pin).

Sign-off's antenna check of R22 read, on the frozen top:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

and the same on every other level, where R21 had read one net on ``psc`` and
``psc_eco``. ``psc`` ends SIGNOFF OPEN with 29 checks passed (28 in R21) and ``psc_eco``
with 30 (29), open on the sample rate alone.
