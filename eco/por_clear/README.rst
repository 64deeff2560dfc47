Power-on clear ECO
==================

These are the scripts and patches of release 1.1's functional ECO, which added
a power-on clear of every register that can hold a key to release 1.0's
routed database. Release 2.0 carries the clear in its RTL, so its layout does
not use them, and neither the Makefile nor CI reads this folder.

They run at commit 4ade680 (release 1.1), where ``make por-clear-final``
builds the ECO layout in ``build/kse_por_clear/`` and ``make signoff`` builds
release 1.0's layout and the ECO and signs off both.
