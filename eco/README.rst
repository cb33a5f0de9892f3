ECO scripts of earlier releases
===============================

The two ECOs that the mainline no longer needs are kept here as they ran. Neither the build nor CI reads them,
and their paths are those of their own commit, where they run with ``make signoff`` or from the mainline with
``make release-signoff RELEASE_COMMIT=<commit>`` (README, section Earlier releases).

===============  ========  ===========================================================================
folder           commit    what it was
===============  ========  ===========================================================================
``release_1_2``  f77e0ea   functional ECO on release 1.1's routed database: the RTL and bench patches,
                           the cone insertion (``eco.tcl``, ``eco_cones.py``), the repair round
                           (``eco_repair.tcl``), the frozen-layout comparison (``eco_frozen.py``) and
                           the sign-off configurations; the make include is ``tools/eco_release_1_2.mk``
``release_2_1``  4d0a216   metal-only ECO on release 2.0's spares: the RTL and bench patches, the
                           edits (``eco_edits.tcl``) and their stage (``eco.tcl``) and the sign-off
                           configuration; the make include is ``tools/eco_release_2_1.mk``
===============  ========  ===========================================================================

At their commits the files stood under ``eco/`` (patches), ``flow/`` (Tcl), ``scripts/`` (Python), ``signoff/``
(configurations) and ``tools/eco.mk``.
