.. ============================================================================
.. releases.rst : the releases of the block and the records that passed them
.. ============================================================================

=====================================================
Matadi-SAS Releases
=====================================================

A release is a commit of this repository. Tags do not travel with a copy of
the repository, so each release is named here by its commit. ``git checkout
COMMIT`` and ``make signoff`` rebuild a release from its committed files.

=======  ========  ============================================  ==============================
Release  Commit    What changed                                  Sign-off records
=======  ========  ============================================  ==============================
1.0      261083a   First sign-off: layout of run 29, modes       ``signoff_3.rst`` (run with
                   func, shift and bist                          ``--record``),
                                                                 ``release_1.rst`` (clean
                                                                 checkout and release run)
=======  ========  ============================================  ==============================
