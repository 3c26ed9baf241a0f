/^rule "core reset"$/,/^end;$/{
/ResetDma();/d
}
