# Written by scripts/eco_metal.py from the frozen and patched netlists and release 1.2's
# routed top. make fails when the committed copy differs from it.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
