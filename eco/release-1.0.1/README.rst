Release 1.0.1's ECO
===================

The files under this folder are release 1.0.1's ECO of the top, as they stand at commit 1cab221 (tag
``v1.0.1``), kept at the paths that they have at that commit below this folder. The present layout does not
need them: since release 1.1 the top is built from synthesis on the tile's views with the specification's
pin limits, and the top's own four-round ECO (``make fabric-eco``, ``flow/fabric/``) is part of that build.

They run only from a checkout of commit 1cab221, where ``make eco`` (``mk/eco.mk``) drives them on release
1.0's final database: ``git checkout v1.0.1``, then ``make eco`` and ``make eco-signoff`` as the README of
that commit gives. Neither the build nor CI of the present tree reads this folder; nothing here is run or
tested at the present commit, and ``make`` does not include ``mk/eco.mk`` from here.

At commit 1cab221 ``mk/eco.mk`` also calls ``eco/derive_limits.py``, ``eco/handoff_header.sh``,
``eco/limit_liberty.py`` and ``eco/tile_retime.tcl``. Those four stayed in the tree, moved to ``scripts/`` and
``flow/tile/`` and changed since, so they are not copied here; their release 1.0.1 versions are those of
that commit.

.. list-table::
   :header-rows: 1

   * - File
     - Role at commit 1cab221
   * - ``mk/eco.mk``
     - the ECO's make targets: its three stages, the tile's views with the pin limits, the electrical and
       release-hash checks and their failure cases
   * - ``eco/repeaters.tcl``, ``eco/round.tcl``
     - first stage: repeaters on each net that brings a tile input pin over its slew limit or loads a tile
       output pin over its load limit, only those nets routed again (``round.tcl`` is the round helper)
   * - ``eco/margin.tcl``
     - second stage: release 1.0's setup and hold margins restored with new cells alone
   * - ``eco/shield.tcl``, ``eco/shield_tracks.py``, ``eco/write_def.tcl``
     - third stage: grounded VSS wires beside the clock trunk where the ECO took release 1.0's neighbouring
       wires away
   * - ``eco/release-1.0.sha256``, ``scripts/check_release_hashes.sh``
     - the check that release 1.0's stage hashes and final databases stay as released
   * - ``scripts/eco_electrical_items.py``
     - reads a sign-off run of the electrical check and prints its verdict and failing items, for the runs
       that must fail
   * - ``signoff/hvr_fabric_eco.toml``, ``signoff/pending``
     - the ECO's sign-off configuration and its pending row (the ir ``tool:`` row of that release)
   * - ``tests/cases/``
     - the failure cases of the release-hash and VSS-wire checks
