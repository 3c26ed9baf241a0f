s/^  return !Named(s) & !Reading(s);$/  return !Named(s) \& (prefetch | !Reading(s));/
