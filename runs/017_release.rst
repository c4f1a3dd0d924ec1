Release 1.0 checks
==================

In the build folder of records 015 and 016, with the checkout at commit 97c1e77, whose rtl/, constraints/, flow/,
eco/, scripts/, tb/ and signoff configurations are those of the frozen commit 342f227 (97c1e77 adds only the views'
folders to the Makefile and empties signoff/pending):

- ``signoff run signoff/desna_fex.toml --release``: ``SIGNOFF PASS desna_fex: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``.
- ``signoff run signoff/desna_fex_eco.toml --release``: ``SIGNOFF PASS desna_fex_eco: 30 passed; not applicable:
  antenna, rebuilt, levels, faults``.

signoff/pending holds no row. The two ran side by side, each in about 22 minutes.

``make eco-signoff`` then ran again in the same folder, now with the ECO's rows in runs/signoff.csv, and exited with
success in 20 min 24 s: ``SIGNOFF PASS desna_fex_eco: 30 passed``, and the cell report (``--strict``, 0 banned
cells), scan shift (16 chains), the clock report (worst skew 57.0 ps) and the macro check (20 macros) all passed.

The frozen database comes from a clean-checkout ``make signoff`` (record 015). The ECO database was built in that same
build folder by ``make kit-update`` and ``make eco`` (record 016), not from a second clean checkout.
