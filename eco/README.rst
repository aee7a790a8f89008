Change order
============

The change order adds a programmable hash salt to the frozen block. Ring register ``SALT`` (0x0C, bits 9:0) is XORed into the home bucket of every hash unit, and a changed salt is taken like a table change, so the window empties and the hash clear runs again with the new salt. The frozen sources stay as they are. ``rtl.patch``, ``model.patch``, ``tb.patch`` and ``doc.patch`` hold the change, and ``make eco-src`` applies them with ``patch -p1`` to a copy under ``build/eco/src``. The target fails on any hunk that does not apply exactly, generates the test cases in the copy with the patched model, and checks that every frozen case's files begin with the committed ones. ``design.json`` here describes the patched copy for ``signoff/rpe_eco.toml``.
