Retired ECO stages
==================

These are the scripts, patches and configurations of the two ECOs that earlier
releases made on a routed top: release 1.2's site verdict register
(``release-1.2``) and release 1.4's ``SITE_BINS`` clear mask (``release-1.4``). Both
changes have since been folded into the sources, and the present layout is built from
RTL without them, so nothing here is part of the build or of CI.

Each folder holds the files at the paths that they had in their release, with the
folder's name in front. They run from a checkout of that release, where make includes
them:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - folder
     - commit
     - stage
   * - ``release-1.2``
     - 5ca8944
     - ``13_site_bins`` on release 1.1's routed top; its make include and equivalence
       job are in ``tools/retired/release-1.2``
   * - ``release-1.4``
     - df05769
     - ``13_site_mask``, metal only, on release 1.3's routed top, with the supply
       comparison
