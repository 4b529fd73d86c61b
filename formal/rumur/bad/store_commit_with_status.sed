/^rule "request side takes the answer"$/,/^end;$/s/^    eth := Owed;$/    flip_toggle();\
    level := false;\
    eth := Owed;/
/^rule "accepted reply leaves"$/,/^end;$/s/^  if level then$/  if false then/
