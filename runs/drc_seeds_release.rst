DRC on other window draws of the release layout
================================================

Sign-off's DRC deck runs on 52 of the die's 260 windows, drawn at random, so
the release run alone does not show every window clean. On the build of the
release run, ``signoff run signoff/bpu.toml --only drc --seed N`` ran four
more draws, each into its own folder::

  seed 2: PASS  drc          3 of 3 items passed, 320 s
  seed 3: PASS  drc          3 of 3 items passed, 329 s
  seed 4: PASS  drc          3 of 3 items passed, 297 s
  seed 5: PASS  drc          3 of 3 items passed, 303 s

Each draw ran the 258 rules on 52 windows with no judged marker. The
unjudged markers (45,446 to 46,856 a draw) lie in the rules that stock blocks
break too. We did not work out which windows the five draws share, so the
union of windows they cover is not known, and a window outside every draw
may still hold a marker.
