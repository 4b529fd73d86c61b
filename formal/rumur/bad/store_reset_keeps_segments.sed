/^rule "SDRAM reset"$/,/^end;$/{
/^  forget_segments();$/d
}
