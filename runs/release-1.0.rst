Release 1.0: status
===================

Release 1.0 is the design at commit 5edf365 (later commits change only records and
documents): the base (``hje_slice``, ``hje``) and the ECO revision (``hje_eco``), each
signed off, at three ways. The release runs (``signoff run --release``) gave SIGNOFF PASS
for ``hje_slice`` and ``hje`` at c8a2eaf, whose base is unchanged since, and for
``hje_slice`` and ``hje_eco`` at 5edf365 (``release.rst``).

Release 1.0 is rebuilt from its own commit: ``git checkout 5edf365`` and ``make signoff``
in an empty build folder rebuild its three layouts and sign-off runs, as
``make-signoff.rst`` records for 3e80578 (the same design, seventh run).

Its figures stand beside release 1.1's in ``release-1.1.rst``, section Figures against
release 1.0. Release 1.1 changed the scan chains, the outlines, the repair aims and the
revision's column (same record, section Changes against release 1.0), and its misses are
measured against release 1.0's figures.
