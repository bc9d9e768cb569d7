.. ===========================================================================
.. README.rst : ECO 1 files, kept outside the build
.. ===========================================================================

=====================================
ECO 1
=====================================

ECO 1 made release 1.1 from the final database of release 1.0: a read of
LOCK_CNT or SLIP_CNT clears the counter, and ID reads 0x5C580002. Its
change has been part of the sources since release 1.2, so no build of
this tree runs these files, and neither does continuous integration. They
run at commit e025b98, from the places that the following table gives,
where ``make signoff`` builds release 1.0 and applies them (``make eco1``, *ECO 1 Runs*).

===================================  =====================================
File here                            Place at commit e025b98
===================================  =====================================
eco1.json                            eco/eco1.json
eco1.patch                           eco/eco1.patch
eco1.mk                              flow/top/eco1.mk
eco1_edit.tcl                        flow/top/eco1_edit.tcl
eco1_equivalence_netlist.tcl         flow/top/eco1_equivalence_netlist.tcl
scrx_eco1.toml                       signoff/scrx_eco1.toml
===================================  =====================================
