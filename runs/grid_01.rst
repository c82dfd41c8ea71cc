=====================================================
Grid 1: static IR map of run 18
=====================================================

1 Run
=====

Sign-off 2 passed the IR check on run 18 with 1.50% on VDD and 1.42% on
VSS against 1.6% (record "Sign-off 2", section 2), but gave no place
beyond the worst cell of each rail. This analysis maps the drop over the
die and asks whether the worst nodes are hot spots.

It reads sign-off 2's own IR output on the clean clone of run 18: the
cell-terminal voltages and segment currents of each rail, their solver
logs, and the power of each instance from the power check, with run 18's
final database and its taps. ``flow/ir_map.py`` makes the picture and
the figures from these, in OpenROAD's Python on one thread, in 20 s::

    openroad -python -exit -threads 1 flow/ir_map.py SIGNOFF_OUTPUT FINAL.odb TAPS.toml \
        runs/ir_map_run18.png --label "run 18, sign-off 2"

The IR check was also run again on the same clone with ``signoff run
signoff/leerfish_spl.toml -j 4 --only ir`` into a folder of its own. It
ran the extraction, the workload and the power check it depends on, and
took 1,994 s for the IR check (2,237 s in sign-off 2, beside other
checks). The voltage and current files, the solver logs and the power
table came out byte for byte the same as sign-off 2's, so the figures
below are sign-off 2's.

The solver logs read::

    Net              : VDD
    Total power      : 2.88e-01 W
    Worstcase IR drop: 1.80e-02 V
    Percentage drop  : 1.50 %
    Maximum current  : 2.92e-02 A

    Net              : VSS
    Worstcase IR drop: 1.70e-02 V
    Percentage drop  : 1.42 %
    Maximum current  : 2.89e-02 A

2 Figures
=========

The figures of the two runs of the IR check are compared in the
following table.

=====================  =======================  =======================
Figure                 Sign-off 2               Rerun with ``--only ir``
=====================  =======================  =======================
VDD worst drop         1.4969% (17.96 mV)       1.4969% (17.96 mV)
VSS worst drop         1.4179% (17.02 mV)       1.4179% (17.02 mV)
Power                  287.9 mW                 287.9 mW
IR check time          2,237 s                  1,994 s
=====================  =======================  =======================

The map and the figures of each worst node are in the document
"Leerfish-SPL power grid", section 4. In short, the VDD worst node
(2741.52, 668.55) stands 0.92 mV over the median of the cells 100 to
300 um around it, and 470 of the die's 10,969 squares of 20 um stand
higher over their own rings. The VSS worst node (2184.24, 1398.21)
stands 1.55 mV over its ring, on a ridge of clock buffers north of lane
1's bank 1 macro, and ranks 7th. The cells within 0.5 mV of it spread
over 1180 um by 410 um. Each rail's five taps carry 40 to 56 mA each
and 239.9 mA in total, and the drop at the cells nearest a tap is
already 5.6 mV (VDD) and 5.7 mV (VSS).

3 Finding
=========

Neither worst node is a hot spot. Both lie in the broad gradient away
from the taps, which clusters of clock buffers and flip-flops raise by
about 1 to 1.5 mV where they stand. No strap or via change is proposed, and
``flow/pdn.tcl`` is unchanged. The drop falls with more taps or a wider
feed of the ring at the top level, or with a denser TopMetal mesh.

4 Unchecked
===========

The check is static at the typical corner, with ideal sources on 5 um
squares at the taps. Dynamic drop was not computed, and current density
was not judged (the largest segment current is 29.2 mA on the VDD ring
beside a tap). Lane ownership is known only for cells that keep their
hierarchy in their names, about a third of those near each worst node.
The generator was seen to fail on a voltage file with a non-numeric
line and on a missing VSS voltage file. It needs Debian's
``python3-matplotlib``, which was installed by hand on this machine and
is not yet installed by any project file, and no make target calls it.
