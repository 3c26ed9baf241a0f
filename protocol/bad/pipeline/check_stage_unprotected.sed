s/^  return !Named(s) & !Reading(s);$/  return !Reading(s);/
