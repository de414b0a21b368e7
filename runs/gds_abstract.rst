GDS: the memories' abstract against the DRC deck
================================================

The first GDS merged the routed DEF with the kit's cell layouts and put in each memory as its full LEF abstract: outline, pin shapes and pin labels. ``signoff run signoff/golmud_cfo.toml --only drc,lvs`` passed LVS and failed DRC on one rule that stock blocks do not break::

    fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (160.97, 44.36) in golmud_cfo,
         (160.99, 44.36) in golmud_cfo, (160.97, 45.95) in golmud_cfo and 21 more; stock blocks have none
    note: the deck ran on 96 of the die's 476 windows; --seed draws others

Cause
-----

Every marker lies just inside the pin edge of the pilot memory or the ONU table, between two of the memory's own pin shapes. In the kit's LEF of both memories the M4 supply bars stop 24 nm short of the signal pins on the same track, and the deck reads pin shapes as M4. Counted over the whole cells, the abstract of ``fakeram7_256x32`` holds 48 such pairs and that of ``fakeram_256x64`` 87, so a deck run over the whole die would find about 1,500. The router was not at fault: its wires end on the signal pins, and sign-off's routing check passes.

Fix
---

A memory now stands in the GDS as its outline and its pin labels, without pin shapes. Sign-off takes a macro without layout by its LEF pins, for LVS too. We checked the change first on a copy of the GDS with the pin shapes removed, under a scratch copy of the sign-off configuration, and then ran the decks again on the GDS that the flow writes.

========================  =============  ==================
figure                    full abstract  outline and labels
========================  =============  ==================
DRC rules failed          1 (M4.S.2)     0
M4.S.2 markers (sampled)  24             0
LVS                       pass           pass
========================  =============  ==================

Not checked
-----------

The deck ran on 96 of the 476 windows, as sign-off draws them. The memories' insides are not checked by either deck, since the kit ships no layout for them.
