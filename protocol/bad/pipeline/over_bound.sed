s/^  BOUND: 3;/  BOUND: 4;/
