ECO patches
===========

This folder holds the patch set of a change that is to be made as an ECO
on the base layout: one ``.patch`` file for the RTL and, where the tests
change, one for the testbench, each written with ``diff -u`` from the
repository root (``a/rtl/...``, ``b/rtl/...``). The ECO targets apply every
``*.patch`` here, in name order, to a copy of ``rtl/`` and ``tb/`` under
``build/eco/src`` with ``patch -p1`` and no fuzz, and stop if the folder
holds none. Between changes the folder is empty, and CI makes the ECO of
the test patch set in ``tests/eco/`` instead.

The sign-off takes at most twelve bench runs, and ``design.json`` has
twelve, so a patched testbench adds its tests to runs that are already
there. A ``*.json`` file here maps each such run of ``design.json`` to the
run that replaces it in the copy's design file (``build/eco/design.json``),
and the build stops if the run is not there.

The build, CI and ``make signoff`` no longer make an ECO. Revision 4 is
a new base layout, and its ``rtl/`` and ``tb/`` already hold the change
below, so the set applies only to the sources of commit 0b69f32, where
``make signoff`` still builds release 1.5 from it. It stays here for that
commit's record. The set is revision 3, which release 1.5 makes on the
layout of release 1.4: ``ERROR_STATUS`` bit 3 records a codeword that waited with
every engine disabled, and ``ID`` reads 0x42490003. ``rev3_bench.json``
adds the engine wait test to the run of the reset values and the
pre-enable test.
