# Runs the kit's full DRC deck with KLayout's profiler on, to see which operations take the time.
# klayout -b -r scripts/drc_profile/profile.drc -rd input=X.gds -rd topcell=clip -rd report=X.lyrdb \
#   -rd run_mode=flat -rd threads=1 -rd no_recommended=false -rd log=/dev/null
profile(40)
deck = File.join(ENV["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
instance_eval(File.read(deck), deck)
