BARCHAN-BIU
===========

BARCHAN-BIU (``biu``) is the bonded-chain interaction unit of a tile in the
dissipative particle dynamics chip. It computes bond and bending forces from a
topology table, drops excluded pairs from the nonbonded pair forces, sums both
per particle, and passes the halo ring through in two cycles.

=============================================  ===================================================
document                                       contents
=============================================  ===================================================
`Specification <specification.rst>`__          targets, step protocol, clocks, resets, modes,
                                               numerics, memories, budgets, floorplan, clocking,
                                               power, scan and Vt plan
`Interface <interface.rst>`__                  ports, step rules, registers and resets as seen
                                               from outside
`Microarchitecture <microarchitecture.rst>`__  units, internal interfaces and arithmetic
`Integration notes <integration.rst>`__        port budgets, clocks, start-up, views, power and
                                               scan hookup for the tile
`Design review <design_review.rst>`__          findings on the plan and the tests that cover them
`Release notes <release_notes.rst>`__          what changed between releases, with figures
=============================================  ===================================================
