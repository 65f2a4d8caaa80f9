================================================
gerfalcon_ha, tree buffers named apart from nets
================================================

The top level builds its own clock trunk, scan enable trunk and scan enable
fan-out trees, and pads the clock taps with delay buffers after the tree.
Each of these buffers used to carry the name of the net it drives, such as
``clk_core_node_0``. A SPEF reader takes an inner node of that net, for
example ``clk_core_node_0:76``, for a pin of the instance of the same name,
and drops it, so the nets behind those buffers were only partly annotated,
in sign-off's own timing of the top too. Flat timing had worked around it by
renaming the buffers in copies of the netlist and SPEF.

1. Cause
========

``add_buffer`` and ``add_net`` in ``flow/gerfalcon_ha/trunk.tcl`` gave the
instance and its output net one name. The final layout of the last run held
381 instances that shared a name with a net, as listed below.

=================================  =========
Buffers                            Instances
=================================  =========
scan_en fan-out tree               326
clock tap delay buffers            31
trunk roots, hubs and nodes        14
clock and scan_en taps             10
=================================  =========

2. Fix
======

Every buffer that the layout scripts create is now named from a stem with
``_buf`` after it, and the net that it drives with ``_net``, for example
``clk_core_node_0_buf`` driving ``clk_core_node_0_net``. ``post_cts.tcl``
takes the stem of a tap's name for its delay buffers, so they read
``clk_core_tap_2_delay_15_buf``.

The stage checks of ``make ci-flow-top`` now list every instance of the
stage's DEF whose name a net or special net also carries
(``flow/gerfalcon_ha/shared_names.awk``), and fail on any with the finding
``gerfalcon_ha:names:instance_net``. Run on the final database of the last
run, before the fix, the check failed as shown below.

::

    instances named as nets  381
    FAIL     gerfalcon_ha:names:instance_net  381 instances named like a net, clk_core_middle_hub first

3. Results
==========

The table below compares the last run's final layout with the one after the
fix. The annotation counts come from sign-off's SPEF of each layout at FF,
read into the top's netlist alone (``report_parasitic_annotation``), without
the renaming that flat timing does.

=======================================  ==========  =====
Figure                                   Before      After
=======================================  ==========  =====
instances named like a net, final        381         0
SPEF nodes dropped as unknown pins       71,397      0
partly annotated drivers                 373         0
unannotated drivers (unused inputs)      109         109
tree buffers renamed by flat timing      381         0
=======================================  ==========  =====

The names of the trunk and tap nets change with the fix, so logs and
excerpts of earlier runs name them without ``_net``.
