Karaganda-L2C documents
=======================

Karaganda-L2C is the memory-side coalescing port of one GPU L2 slice, in
ASAP7 at 1.0 GHz. It is a tall strip between the two halves of the slice's
data array, built as one top level (``l2c_port``) that holds four copies of
one bank partition (``l2c_bank``).

Start with the specification if you work on the design, and with the
integration notes if you place the block in the slice.

=================================================  ============================
document                                           what you find there
=================================================  ============================
`Specification <specification.rst>`_               the design, its floorplan
                                                   and feedthroughs, clocking,
                                                   power, budgets, sizes and
                                                   respin hooks
`Interface <interface.rst>`_                       every port and register, and
                                                   the outcome wherever
                                                   requests meet
`Integration notes <integration.rst>`_             views delivered, port
                                                   connection, partition
                                                   copies, reset sequence,
                                                   credits and what the
                                                   neighbours must do
`Design review <design_review.rst>`_               faults found in the plan,
                                                   their fixes and the tests
                                                   that cover them
`Protocol models <protocol_models.rst>`_           the model-checked message
                                                   protocol and pipeline
`Constraints <constraints.rst>`_                   clocks, modes, port budgets
                                                   and timing exceptions
`Own checks <own_checks.rst>`_                     the project's scripts for
                                                   what the sign-off command
                                                   does not measure
=================================================  ============================

The interface is the contract. Where another document seems to disagree with
it, the interface holds.

The tools that run each step are listed in ``tools/README.rst``.
