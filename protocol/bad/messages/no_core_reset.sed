/^rule "core reset"$/,/^==>$/s/^  Stranded()$/  false/
