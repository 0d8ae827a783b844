profile(40)
deck = File.join(ENV["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
instance_eval(File.read(deck), deck)
