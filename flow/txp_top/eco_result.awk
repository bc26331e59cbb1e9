# ============================================================================
# eco_result.awk  Sign-off ECO session ends clean
# ============================================================================

# The last figures of a session (after its final legalization) must show no
# slew pin and no negative setup or hold slack, or the reroute would start
# from a placement with a known violation.
/FLW-1301\] Sign-off ECO, / { last = $0 }
END {
  if (last !~ /ECO, legalized: /) { print "no legalized figures in the log"; exit 1 }
  if (!match(last, /setup WNS -?[0-9.]+/)) { print "unparsed: " last; exit 1 }
  setup = substr(last, RSTART + 10, RLENGTH - 10) + 0
  if (!match(last, /hold WNS -?[0-9.]+/)) { print "unparsed: " last; exit 1 }
  hold = substr(last, RSTART + 9, RLENGTH - 9) + 0
  if (!match(last, /[0-9]+ slew pins/)) { print "unparsed: " last; exit 1 }
  pins = substr(last, RSTART, RLENGTH) + 0
  if (setup < 0 || hold < 0 || pins != 0) { print "ECO ended with setup " setup " ps, hold " hold " ps, " pins " slew pins"; exit 1 }
}
