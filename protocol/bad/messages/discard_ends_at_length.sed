/^  case DISCARDING:$/,/^  case BARRING:$/s/^    if last then$/    packet_count := packet_count + 1;\n    if last | packet_count = LENGTH then/
