# Written by scripts/eco_patch.py (make build/top_eco/patch.tcl) from the frozen and patched
# netlists and release 1.0's routed top. make fails when this copy differs from it.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_results.pin_mask*",
  "eco_clock_leaf_*",
  "_03283_",
  "_03297_",
  "_03305_",
  "_03312_",
  "_03323_",
  "_03333_",
  "_03342_",
  "_03349_",
  "_03357_",
  "_03363_",
  "_03369_",
  "_03376_",
  "_03381_",
  "_03389_",
  "_03394_",
  "_03400_",
  "_03406_",
  "_03410_",
  "_03414_",
  "_03418_",
  "_03584_",
  "_03587_",
  "_03589_",
  "_03592_",
  "_03595_",
  "_03598_",
  "_03605_",
  "_03609_",
  "_03611_",
  "_03613_",
  "_03616_",
  "_03619_",
  "_03621_",
  "_03624_",
  "_03627_",
  "_03630_",
  "_03633_",
  "_03636_",
  "_03639_",
  "_03642_",
  "_03644_",
  "_03645_",
  "_03647_",
  "_03648_",
  "_03649_",
  "_03650_",
  "_03651_",
  "_03652_",
  "_03653_",
  "_03654_",
  "_03655_",
  "_03656_",
  "_03658_",
  "_03659_",
  "_03660_",
  "_03661_",
  "_03662_",
  "_03663_",
  "_03664_",
  "_03665_",
  "_04794_",
  "rebuffer2031",
  "rebuffer2368",
  "_03244_",
  "_03290_",
  "_03302_",
  "_03310_",
  "_03311_",
  "_03321_",
  "_03330_",
  "_03340_",
  "_03347_",
  "_03354_",
  "_03361_",
  "_03368_",
  "_03375_",
  "_03380_",
  "_03388_",
  "_03393_",
  "_03399_",
  "_03402_",
  "_03405_",
  "_03408_",
  "_03409_",
  "_03412_",
  "_03413_",
  "_03416_",
  "_03417_",
  "_03580_",
  "_03585_",
  "_03586_",
  "_03588_",
  "_03590_",
  "_03591_",
  "_03593_",
  "_03594_",
  "_03596_",
  "_03597_",
  "_03600_",
  "_03603_",
  "_03608_",
  "_03610_",
  "_03612_",
  "_03614_",
  "_03615_",
  "_03617_",
  "_03618_",
  "_03620_",
  "_03622_",
  "_03623_",
  "_03625_",
  "_03626_",
  "_03628_",
  "_03629_",
  "_03631_",
  "_03632_",
  "_03634_",
  "_03635_",
  "_03637_",
  "_03638_",
  "_03640_",
  "_03641_",
  "_03643_",
  "_03646_",
  "_03657_",
  "_04793_",
  "fanout2523",
  "fanout2529",
  "rebuffer1949",
  "_03227_",
  "_03231_",
  "_03240_",
  "_03243_",
  "_03286_",
  "_03287_",
  "_03288_",
  "_03289_",
  "_03298_",
  "_03299_",
  "_03300_",
  "_03301_",
  "_03306_",
  "_03307_",
  "_03308_",
  "_03309_",
  "_03314_",
  "_03315_",
  "_03319_",
  "_03320_",
  "_03324_",
  "_03325_",
  "_03328_",
  "_03329_",
  "_03339_",
  "_03346_",
  "_03352_",
  "_03360_",
  "_03367_",
  "_03374_",
  "_03379_",
  "_03386_",
  "_03392_",
  "_03398_",
  "_03401_",
  "_03407_",
  "_03411_",
  "_03415_",
  "_04792_",
  "fanout2533",
  "fanout2544",
  "fanout2553",
  "rebuffer2030",
  "rebuffer2378",
  "_02505_",
  "_03226_",
  "_03246_",
  "_03313_",
  "_03335_",
  "_03337_",
  "_03338_",
  "_03344_",
  "_03345_",
  "_03350_",
  "_03351_",
  "_03358_",
  "_03359_",
  "_03364_",
  "_03366_",
  "_03372_",
  "_03373_",
  "_03377_",
  "_03378_",
  "_03385_",
  "_03390_",
  "_03391_",
  "_03396_",
  "_03397_",
  "_04791_",
  "fanout2770",
  "fanout2780",
  "fanout2807",
  "rebuffer2002",
  "rebuffer2003",
  "rebuffer2018",
  "rebuffer2348",
  "rebuffer2647",
  "rebuffer2648",
  "remap2669",
  "_03224_",
  "_03230_",
  "_03239_",
  "_03229_",
  "_03238_",
]
reason = "the pin mask registers and their leaf buffers are added to the clock tree, and the listed gates of the frozen netlist drive nothing once the changed registers take their new cones"
