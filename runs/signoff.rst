Whole sign-off run
==================

``signoff run signoff/uacr.toml --record -j 8`` ran at commit d21439c on the
layout that ``make eco gds views`` builds at the pinned count of 8 threads,
with the ring node that resynchronizes after its own reset and the DAC
registers at their pins.
It took about 17 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  size         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uacr: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals now hold the outline: ``die_area_um2`` is 5,779,176 against the
specification's 5,779,170 to 5,779,180.
The faults check is applicable: the six faults of the project's own checks
that are planted in every run each turned their check from passing to
failing, and the three slow ones are planted only at a release.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - layout of 59d7977 (12 threads)
   * - setup slack, func, slow corner
     - +0.177 ns
     - +0.367 ns
   * - setup slack, shift, slow corner
     - +6.417 ns
     - +6.516 ns
   * - hold slack, both modes, fast corner
     - +0.088 ns
     - +0.092 ns
   * - clock latency and skew at the registers
     - 1.715 ns and 0.242 ns
     - 1.810 ns and 0.283 ns
   * - clock slew at the registers, typical corner
     - 56.6 ps
     - 58.6 ps
   * - port skew
     - 0.151 ns
     - 0.131 ns
   * - power on the sustained workload, typical corner
     - 132.7 mW (macros 48.1, clock 19.3)
     - 133.2 mW (macros 48.1, clock 19.6)
   * - static IR drop, worst rail
     - 0.207% (2.49 mV), VSS 0.180%
     - 0.207% (2.48 mV)
   * - placed cells, cell area
     - 106,417, 1.644 mm2
     - 106,355, 1.648 mm2
   * - wire length
     - 6.29 m on Metal1 to Metal5, none on TopMetal1 or TopMetal2
     - 6.22 m
   * - synthesized cells
     - 91,031 of the 190,000 that the specification allows
     - 91,036
   * - coverage, lines and branches
     - 98.5%, 94.1%
     - 98.5%, 94.0%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The setup slack is 0.19 ns below that of the earlier layout.
The worst paths are in the lanes' multipliers, as before, and a layout of the
same netlist without the DAC register step gave the same flow slack
(``runs/dac.rst``), so the drop comes from the new netlist's placement, not
from the DAC registers.

What the run leaves out, as its notes say: the kit's extra DRC rules (over
10,000 cells, as at a release; run once apart, see ``extra_drc.rst``) and the
density rules; the inside of the kit's SRAM macros in DRC and LVS; glitch
power; and 1,697 of 39,802 compare points of the RTL check, in the lanes'
gain interpolation, which rest on 20,000 random cycles rather than a proof
(the routed netlist is proved equal to the RTL by the project's own
equivalence run).
The shift mode's crossings were not searched, and the equivalence checks hold
``scan_en`` at 0, so the shift mode's function rests on the scan shift
simulation.
The two surviving mutants are the gain memory wrapper's read register
without reset and one bit of the gains' saturation compare.

Release run from a fresh clone
------------------------------

``make signoff`` ran in a fresh clone of commit 627ce55 with an empty
``build/``, at the pinned count of 8 threads.
It rebuilt everything from the committed files (``make ci``, the clock
report, the GDS and the views) and then ran ``signoff run signoff/uacr.toml
--release``.
The whole target took 1,634 s (27 minutes), of which the sign-off run was
about 13 minutes.
Its end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 748 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 26 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uacr: 31 passed; not applicable: frozen, rebuilt, levels

Every other check passed as in the run above.
The faults check planted all nine faults of the project's own checks, the
three release-only ones (ECO without hold repair, the upper delay-line bank
pair mirrored, the sky130 gain read a cycle late) among them, and each
turned its check from passing to failing.
The record check compared 15 figures with ``runs/signoff.csv``, and each was
equal to the recorded value at the digits recorded (setup +0.17655 ns, hold
+0.088225 ns, wire length 6.2864 m, cell area 1.6443 mm2), so the pinned
thread count rebuilt the layout of the run above.
The ``ci`` part of the same target gave, on this layout: the routed netlist
proved equal to the RTL (``make equiv-placed``, EQUIVALENT, exit 0, with
``scan_en`` at 0), the reference match with 290 of 290 output sets equal
(222 not zero), the DAC registers a median 23.4 um and at most 36.7 um from
their pins, every scan chain flushed, and the flow gate at +0.120 ns setup
and +0.091 ns hold.

``make handoff`` ran next in the same clone and exited 0: 17 files and
``MANIFEST.tsv`` in ``build/handoff`` (618 MB), the manifest naming commit
627ce55 (clean) and this run's verdict, and the GDS of the package being
the file that the sign-off read (sha256 154d887a...).
The release Liberty views, read again with the static timing analyzer with
``clk`` driven by an ``sg13g2_buf_4`` and 10 fF on each DAC output, give
``dac_data`` and ``dac_strobe`` 2.171 to 2.556 ns (slow), 1.357 to 1.571 ns
(typical) and 0.900 to 1.021 ns (fast) from the clock source; less the port
driver's 0.041, 0.026 and 0.017 ns, these are the chapter Integration's
figures from the ``clk`` pin.

The GDS's sha256 differs from that of the layout on which the extra DRC
rules ran (``extra_drc.rst``), although every recorded figure is equal, so
the extra rules were run again on this GDS.
That run, ``signoff run signoff/uacr_extra_drc.toml --only drc
-D layout=build/uacr --out build/signoff/extra-drc-release`` in the release
clone, gave ``PASS  drc  3 of 3 items passed, 2008 s`` with the extra rules
on: the release GDS has no marker of the kit's main or extra rules (density
not checked, SRAM insides not checked).

Release 1.1: spare cells and decap cells
----------------------------------------

The layout with spare cell groups and decap cells (``spares.rst``) was signed
off by ``signoff run signoff/uacr.toml --record`` on the build of
``make ci`` at 8 threads, with the flow of commit ad2a440:
SIGNOFF PASS, 30 checks passed, frozen, rebuilt, levels and record not
applicable, in 62 minutes.
It wrote the new figures to ``runs/signoff.csv``: setup +0.13067 ns (slow
corner), hold +0.086285 ns (fast corner), cell area 1.6749 mm2, wire length
6.3331 m and 134.25 mW on the sustained workload.
The faults check caught the seven faults that are planted outside a release,
the new spare report fault among them.
The static IR drop was 0.270% (3.24 mV) on VDD and 0.180% (2.16 mV) on VSS,
the clock slew 58.9 ps and the port skew 0.116 ns.

Release 1.1 run from a fresh clone
----------------------------------

A fresh clone of commit b68f4b7, with an empty ``build/`` and the same lock,
ran ``make ci clock-report gds views`` at the pinned 8 threads: every result
rebuilt from the committed files in 59 minutes, with the same flow figures
as the recorded build (setup +0.071 ns and hold +0.089 ns in the flow, macro
clock lead 0.408 to 0.447 ns, ``spares: PASS``) and the same routed DEF,
byte for byte.
The clone was then brought to commit 1cac3b8, which changes only
``runs/`` (the recorded figures and these records), and ran ``signoff run
signoff/uacr.toml --release``, the command that ``make signoff`` runs after
those targets.
``make signoff`` itself was not run, because its prerequisites include the
``make ci`` checks that had just run, and running them again would have
added about 50 minutes.
The sign-off took 51 minutes.
Its end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2193 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 2963 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 55 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uacr: 31 passed; not applicable: frozen, rebuilt, levels

The faults check caught all ten planted faults, the spare report's and the
three release-only ones among them.
The record check compared 15 figures with those recorded from the
``make ci`` build, and each was equal at the digits recorded (setup
+0.13067 ns, hold +0.086285 ns, cell area 1.6749 mm2, wire length 6.3331 m,
134.25 mW), so the fresh clone rebuilt the recorded layout.

``make handoff`` then ran in the same clone and exited 0: 18 files and
``MANIFEST.tsv`` in ``build/handoff`` (627 MB), ``spares.tsv`` with the
1,845 spare instances among them, the manifest naming commit 1cac3b8 (clean)
and this run's verdict, and the package's GDS being the file that the
sign-off read (sha256 b144ef56...).
The kit's extra DRC rules were run apart (``extra_drc.rst``).

Release 1.2: clock gates and the tree built for them
----------------------------------------------------

The layout of the clock-gated RTL (commit 910c4a7) with tree E of
``power.rst`` was signed off by ``signoff run signoff/uacr.toml --record``
on the build of commit 94a61b0 at 8 threads: SIGNOFF PASS, 30 checks passed,
frozen, rebuilt, levels and record not applicable, in 54 minutes.
It wrote the new figures to ``runs/signoff.csv``: setup +0.14093 ns (slow
corner), hold +0.083439 ns (fast corner), cell area 1.6124 mm2, wire length
6.1189 m, 84,665 synthesized cells and 109.02 mW on the sustained workload.
The static IR drop was 0.187% (2.24 mV) on VDD and 0.226% (2.71 mV) on VSS,
the clock slew 104.1 ps (58.9 ps in release 1.1, from the 0.25 ns limit on
the clock path) and the port skew 0.120 ns.
The faults check caught the seven faults planted outside a release, once
the patch of ``regfile_w1c_wins`` had been written again for the gated
register file.
In ``make ci``, the scan fault ``equiv_scan_enable_stuck`` now sticks the scan
enable of ``u_writer.tx_ready``: with the new placement, chain 0's flop 500
was a lane register, and the proof on it ended INCONCLUSIVE after 796 s in
a fresh clone's CI run, where the flop by name is judged NOT-EQUIVALENT.

.. code-block:: text

   PASS  power        4 of 4 items passed, 940 s
   PASS  lvs          13 of 13 items passed, 1892 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uacr: 30 passed; not applicable: frozen, rebuilt, levels, record

Release 1.2 run from a fresh clone
----------------------------------

A fresh clone of commit 6f3e874, with an empty ``build/`` and the same lock,
ran ``make signoff`` as one command at the pinned 8 threads, and it exited 0
after 4,138 s (69 minutes).
Its log, time-stamped line by line, shows ``make ci`` from 03:55:41 to
04:11:32 (951 s), the clock report, GDS and views to 04:12:58, and then
``signoff run signoff/uacr.toml --release``, 51 minutes:

.. code-block:: text

   05:03:19 PASS  routing      6 of 6 items passed, 3020 s
   05:03:19 N/A   levels       no macro is a hardened block with a gds and no netlist
   05:03:19 PASS  goals        6 of 6 items passed, 0 s
   05:04:27 PASS  faults       10 of 10 items passed, 68 s
   05:04:27 PASS  record       17 of 17 items passed, 0 s
   05:04:28 SIGNOFF PASS uacr: 31 passed; not applicable: frozen, rebuilt, levels

The goals check passed the power goal of at most 124.0 mW at 109.02 mW.
The faults check caught all ten planted faults, the three release-only ones
among them, and the record check found the 15 recorded figures equal.
The clone's routed DEF is the record build's, byte for byte, and its GDS,
though its sha256 differs, holds the same layout (``strmcmp`` finds no
difference).
Within ``make ci`` the flow gate passed with the layout report (setup +0.086
ns, hold +0.084 ns, no router violation, placement legal, every supply
connected, every net routed), the reference match gave 290 of 290 sets
equal (222 not zero), and every scan fault was caught.

``make handoff`` then ran in the same clone and exited 0 in 22 s: 18 files
and ``MANIFEST.tsv`` in ``build/handoff`` (601 MB), ``spares.tsv`` with the
1,950 spare instances among them, the manifest naming commit 6f3e874
(clean) and this run's verdict, and the package's GDS being the file that
the sign-off read (sha256 e711b948...).

Release 1.3: scan_en timed, shift views
---------------------------------------

Three sign-off runs led to the record.

A partial run, ``signoff run signoff/uacr.toml --only
slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics -j 8``
on the first layout with the scan enable tree (commit 8c92ca7), failed the
electrical check on three clock tree nets:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_4_2__f_clk/X 9 (at most 8), clkbuf_leaf_18_clk/X 9 (at most 8)

The tree stage hangs each macro's clock buffer on a tree net by its arrival
alone, and three of those nets already drove eight loads.
Commit 9a31104 takes only a net below the fanout limit.
The rest of that run passed, with setup +0.221 ns, hold +0.080 ns and the
shift mode's port skew over 11,949 port registers (``scan_en``'s) within
0.134 ns.

The first ``--record`` run, on the layout of commit 9a31104, failed the
crossings check after 263 s, and was stopped:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 263 s
           fail unlisted/shift: 959 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_node.u_busy_sync.second_q (ring_clk), rst_n (asynchronous) to u_writer.u_reset.second_q (clk).

With ``scan_en`` free, the check searches the shift mode in capture, where
``test_mode`` passes each reset pin through the bypass multiplexers to the
clears of its domain and to the three register-file clock gates that open
in reset.
The reset pins' entries, which name the synchronizers, do not cover that
mode.
Commit 5cabb68 adds an entry of scheme ``other`` for the shift mode with its
reason, and ``--only crossings`` then passed (10 of 10).

The second ``--record`` run, on the same layout, was stopped after 15
minutes with every check so far passing, when the scan enable tree was
given seven loads to a leaf for the spare flops (commit 4726865), which
moves the layout.

The third ``--record`` run, on the build of commit 4ff13fa at 8 threads, gave
SIGNOFF PASS, 30 checks passed, frozen, rebuilt, levels and record not
applicable, in 48 minutes.
It wrote the new figures to ``runs/signoff.csv``: setup +0.206951 ns (slow
corner), hold +0.060028 ns (the removal of ``ring_rst_n`` in the shift mode
at the fast corner; +0.083 ns in the func mode), cell area 1.6159 mm2, wire
length 6.1108 m, 84,614 synthesized cells, 17 exceptions and 64,568 timed
endpoints (52,365 in release 1.2; the scan selects and test enables are the
difference), and 109.36 mW on the sustained workload.
The static IR drop was 0.186% (2.23 mV) on VDD and 0.217% (2.60 mV) on VSS,
the clock slew 104.1 ps and the port skew 0.108 ns.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 304 s
   PASS  slack        42 of 42 items passed, 392 s
   PASS  power        4 of 4 items passed, 961 s
   PASS  rtl          7 of 7 items passed, 1084 s
           note: not a full proof: 1703 of 39802 compare points rest on 20000 random cycles
   PASS  lvs          13 of 13 items passed, 1961 s
   PASS  routing      6 of 6 items passed, 2833 s
   PASS  faults       7 of 7 items passed, 37 s
   SIGNOFF PASS uacr: 30 passed; not applicable: frozen, rebuilt, levels, record

Release 1.3 run from a fresh clone
----------------------------------

A fresh clone of commit b2a0875, with an empty ``build/`` and the same lock,
ran ``make signoff`` as one command at the pinned 8 threads, from 09:59:19
to 11:04:55 (66 minutes), and it exited 0.
``make ci`` took about 969 s of it (``ci.rst``), and the clone's routed DEF
is the record build's, byte for byte.
Its end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2053 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 47 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uacr: 31 passed; not applicable: frozen, rebuilt, levels

The record check found the 15 recorded figures equal (setup +0.20695 ns,
hold +0.060028 ns, 109.36 mW), and the faults check caught all ten planted
faults, the three release-only ones among them.
``make handoff`` then ran in the same clone and exited 0 in 21 s: 21 files
and ``MANIFEST.tsv`` in ``build/handoff`` (588 MB), the six timing models
among them, the manifest naming commit b2a0875 (clean) and this run's
verdict.
The manifest notes that the sign-off records no sha256 of the views it
does not read (LEF, netlist, models, SPEF, SDC and the match files).

Release 1.3.1 run from a fresh clone
------------------------------------

Release 1.3.1 changes the interface chapter, adds the ring node's unit
bench to ``make ci`` and two faults for it, and leaves the RTL,
constraints and flow of release 1.3 as they were.
A fresh clone of commit d141b70, with an empty ``build/`` and the same lock,
ran ``make signoff`` as one command at the pinned 8 threads, from 16:05:42
to 17:08:34 (3,772 s, 63 minutes), and it exited 0.
``make ci`` took about 933 s of it (``ci.rst``).
Its end:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2606 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 48 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uacr: 31 passed; not applicable: frozen, rebuilt, levels

The record check found the recorded figures equal to those of the release
1.3 record run (setup +0.20695 ns, hold +0.060028 ns, 109.36 mW, 64,568
timed endpoints), and the faults check caught all twelve planted faults,
the two ring bench faults among them.
The clone's routed DEF equals release 1.3's release run's DEF byte for byte
(``cmp``), and ``strmcmp`` finds the two GDS files equal in content,
though their bytes differ.
``make handoff`` then ran in the same clone and exited 0 in 29 s: 21 files
and ``MANIFEST.tsv`` in ``build/handoff`` (588 MB), the manifest naming
commit d141b70 (clean) and this run's verdict.

Release 1.3.3 run from a fresh clone
------------------------------------

Release 1.3.3 changes how the stitcher and ``make check-floorplan`` find a
synchronizer's first stage, and adds one fault (``scan_chain_ends.rst``).
This machine had none of the earlier builds, so commit 769a20e (release
1.3.2's documents) was first rebuilt with ``make signoff`` in a clean
folder: SIGNOFF PASS with the recorded figures, and a routed DEF of sha256
cd7a6c29..., release 1.3.2's.
A fresh clone of commit 52d5acc, with an empty ``build/`` and the same
lock, then ran ``make signoff`` as one command at the pinned 8 threads, from
10:42:04 to 11:23:07 (41 minutes), and it exited 0.
Its end:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1587 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       17 of 17 items passed, 55 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uacr: 31 passed; not applicable: frozen, rebuilt, levels

The record check found the figures equal to the record (setup +0.20695 ns,
hold +0.060028 ns, 109.36 mW, 64,568 timed endpoints), and the faults check
caught all seventeen planted faults, the new ``request_sync_chain_end``
among them.
The stitch stage was redone, since its script and settings changed, and
named 19 first stages.
The chain list that it wrote and the routed DEF equal those of the 769a20e
rebuild byte for byte (``cmp``; DEF sha256 cd7a6c29...), and ``strmcmp``
finds the two GDS files equal.
``make handoff`` then ran in the same clone and exited 0 in 24 s: 22 files
and ``MANIFEST.tsv`` (599 MB), the manifest naming commit 52d5acc (clean)
and this run's verdict, and the package's ``scan_chains.tsv`` is release
1.3.2's.

Release 1.3.2 run from a fresh clone
------------------------------------

Release 1.3.2 changes the hand-off package: the abstract's pin cut-outs,
the LVS netlist, a folder for each mode's models, the models' area and the
GDS boundary, with ``make abstract-route`` and ``make lvs-netlist`` in
``make ci`` and four more faults.
The flow up to the routed database is release 1.3's.
A fresh clone of commit 9124b18, with an empty ``build/`` and the same lock,
ran ``make signoff`` as one command at the pinned 8 threads, from 22:23:17
to 23:02:11 (2,334 s, 39 minutes), and it exited 0.
``make ci`` took about 670 s of it, to the end of ``make lvs-netlist``
(``ci.rst``).
The same command took 63 minutes at release 1.3.1 on an earlier session's
machine, and a rebuild of release 1.3.1 on this one took 35 minutes.
Its end:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1496 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       16 of 16 items passed, 47 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uacr: 31 passed; not applicable: frozen, rebuilt, levels

The record check found the recorded figures equal to those of the release
1.3 record run (setup +0.20695 ns, hold +0.060028 ns, 109.36 mW, 64,568
timed endpoints), and the faults check caught all sixteen planted faults,
the two abstract and two LVS netlist faults among them.

Release 1.3's release run and its build are no longer on this machine, so
commit 757488a (release 1.3.1) was first rebuilt with ``make signoff`` in a
clean folder here, which gave SIGNOFF PASS with the same recorded figures.
The release clone's routed DEF equals that rebuild's byte for byte
(``cmp``; sha256 cd7a6c29...), and its global-route overflow lines are
the same.
``strmcmp`` of the two GDS files finds one difference, the boundary shape
on 189/4, a box of the die area in the rebuild and the L in the release.

.. code-block:: text

   ERROR: Polygons differ for layer 189/4 in cell uacr
   Not in a but in b:
     (0,0;0,2336040;1236960,2336040;1236960,1168020;2473920,1168020;2473920,0)
   ERROR: Boxes differ for layer 189/4 in cell uacr
   Not in b but in a:
     (0,0;2473920,2336040)

``make handoff`` then ran in the same clone and exited 0 in 32 s: 22 files
and ``MANIFEST.tsv`` in ``build/handoff`` (599 MB), the models and SDC in
``func/`` and ``shift/``, ``uacr.cdl`` among the files, the manifest naming
commit 9124b18 (clean) and this run's verdict.
``make abstract-route`` (ABSTRACT ROUTE PASS) and ``make lvs-netlist``
(LVS NETLIST PASS, 689,000 pins) passed in the clone's ``make ci``, and the
second again inside ``make handoff``.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - ``scan_en`` setup slack, slow and fast
     - untimed
     - +13.994 ns, +17.600 ns
   * - ``scan_en`` hold slack, slow and fast
     - untimed
     - +1.093 ns, +0.387 ns
   * - timing models
     - 3 (func), pin names checked
     - 6 (func and shift), within 4.3 ps of the block
   * - setup slack, sign-off
     - +0.141 ns
     - +0.207 ns
   * - hold slack, sign-off
     - +0.083 ns
     - +0.060 ns
   * - power, sustained workload
     - 109.02 mW
     - 109.36 mW
   * - synthesized cells
     - 84,665
     - 84,614
   * - standard-cell area
     - 1.6124 mm2
     - 1.6159 mm2
   * - ``make ci`` in the release clone
     - 951 s
     - about 969 s
