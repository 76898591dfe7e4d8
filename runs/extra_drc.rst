The kit's extra DRC rules
=========================

The sign-off runs the kit's main DRC deck and, in a design of over 10,000
cells, leaves out the extra rules, as a release does.
They were run once on their own, with ``signoff/uacr_extra_drc.toml``
(``decks.extra_rules = true``), on a copy of the GDS, DEF and netlist of the
layout of commit c8bfebc, which is the layout of the whole sign-off run
(same GDS sha256, 79d6cd26...):

.. code-block:: text

   signoff run signoff/uacr_extra_drc.toml --only drc -D layout=build/layout-c8bfebc \
     --out build/signoff/extra-drc-c8bfebc

   PASS  drc          3 of 3 items passed, 2121 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist,
                 RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules, against 590 in the sign-off's main run, and left no
marker in any of its parts (front end, back end, wells and the six parts of
the extra rules), so no rule needed a fix and the layout is unchanged.
It took 35 minutes.
A first run on the layout of commit b278ba4 was stopped once this one had
started; its finished parts had no marker either.

Not checked: the density rules, which need the chip's fill, and the inside of
the kit's SRAM macros.

The release GDS of commit 627ce55 (sha256 154d887a..., every sign-off figure
equal to the layout above) was checked again the same way, with
``-D layout=build/uacr`` in the release clone: PASS, 3 of 3 items, in 2,008 s
(``signoff.rst``, section Release run from a fresh clone).

Release 1.1, with spare cells and decap cells, was checked the same way on
the GDS of the ``make ci`` build of ``spares.rst`` (sha256 32a2c934...):

.. code-block:: text

   signoff run signoff/uacr_extra_drc.toml --only drc -D layout=build/uacr --out build/signoff/extra-drc-11

   PASS  drc          3 of 3 items passed, 4580 s
           note: density was not checked

The run took 76 minutes, against 35 for release 1.0, because of the decap
cells.
The release clone's GDS (sha256 b144ef56..., the package's) has another
sha256, but read record by record, with the dates of its library and cell
headers left out, both files have the same 13,998,468 records with the same
content, so the result holds for the package's GDS.
That comparison was made with a short Python reading of the GDS records,
which is not kept in the project.

Release 1.2, with the clock gates and the new tree, was checked the same way
on the GDS of the record build (sha256 7bb4e91d...):

.. code-block:: text

   signoff run signoff/uacr_extra_drc.toml --only drc -D layout=build/uacr --out build/signoff/extra-drc-12

   PASS  drc          3 of 3 items passed, 4587 s
           note: density was not checked

It ran beside the fresh clone's ``make signoff`` on the same machine.
The package's GDS of the release clone (sha256 e711b948...) has another
sha256, and KLayout's ``strmcmp`` finds no difference between the two
layouts, so the result holds for the package's GDS.

Release 1.3, with the scan enable tree, was checked the same way on the GDS
of the record build (sha256 1720e393...):

.. code-block:: text

   signoff run signoff/uacr_extra_drc.toml --only drc -D layout=build/uacr --out build/signoff/extra-drc-13

   PASS  drc          3 of 3 items passed, 4276 s
           note: density was not checked

The release clone's GDS, the package's (sha256 604865a5...), differs in its
sha256, and ``strmcmp`` finds no difference between the two files.
