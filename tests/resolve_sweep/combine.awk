/^RESULT / {
  name = $2
  if (!(name in cases)) {
    order[++classes] = name
  }
  cases[name] += $4
  over[name] += $6
  if ($8 > longest[name]) longest[name] = $8
  if ($10 > even[name]) even[name] = $10
  if ($12 > odd[name]) odd[name] = $12
  out[name] += $14
  if ($16 > out_longest[name]) out_longest[name] = $16
}

/^WORST / {
  name = $2
  text = $0
  sub(/^WORST [^ ]+ [0-9]+ +/, "", text)
  if (!(name in worst) || $3 > worst[name]) {
    worst[name] = $3
    worst_case[name] = text
  }
}

/^BUDGET / {
  budget = $2
}

/^ERROR/ {
  errors++
  if (errors <= 10) print
}

/^SWEEP / {
  verdicts++
  if ($2 != "PASS") failed++
}

END {
  printf "%-8s %8s %8s %8s %9s %9s %12s %8s\n", "class", "cases", "over", "longest", "phase 0", "phase 1", \
    "credits out", "longest"
  overall = -1
  total_over = 0
  for (i = 1; i <= classes; i++) {
    name = order[i]
    printf "%-8s %8d %8d %8d %9d %9d %12d %8d\n", name, cases[name], over[name], longest[name], even[name], odd[name], \
      out[name], out_longest[name]
    total_over += over[name]
    if (worst[name] > overall) {
      overall = worst[name]
      overall_case = worst_case[name]
    }
  }
  for (i = 1; i <= classes; i++) {
    name = order[i]
    print "longest " name ": " worst[name] " cycles, " worst_case[name]
  }
  if (verdicts > 0 && failed == 0 && errors == 0 && total_over == 0) {
    print "SWEEP PASS: longest " overall " cycles, " overall_case
  } else {
    print "SWEEP FAIL: " total_over " cases over " budget " cycles, " errors + 0 " errors, " \
      failed + 0 " of " verdicts + 0 " processes failed, longest " overall " cycles, " overall_case
  }
}
