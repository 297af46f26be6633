.. ============================================================================
.. README.rst  ECO 1 of release 1.2, kept outside the build
.. ============================================================================

=====
ECO 1
=====

ECO 1 added the write_refused status bit (STATUS bit 3) and ID 0x4F564C02 to
release 1.2's base layout as a change in metal alone, on its spare cells
(``runs/021_eco1.rst``). Release 2.0 took the change into the RTL, so no
later layout needs these files, and neither ``make`` nor the integration run
reads them.

They run at commit 11f4574, release 1.2, where the Makefile includes
``eco/eco.mk`` and the sign-off configuration lies at
``signoff/ovl_eco.toml``. This folder keeps that configuration as
``ovl_eco.toml``. The files are those of that commit, unchanged.

============== ===============================================================
File           Content
============== ===============================================================
eco.mk         make targets of the patched copy, its synthesis, the metal
               change, its reports, GDS, views, bench, checks, sign-off and
               pictures
rtl.patch      write refusal status bit and revision 2 identifier
model.patch    reference model of revision 2 and the write_refused case
bench.patch    testbench and cases of revision 2
design.json    sign-off design description of the patched copy
apply.tcl      netlist change on the base's final database, on its spare
               cells
route.tcl      scratch routing of the touched nets
splice.py      touched nets' wiring into the patched DEF
finish.tcl     database, netlist and parasitics of the ECO layout
ovl_eco.toml   sign-off configuration, with the [frozen] table and the
               ECO's own goals
============== ===============================================================
