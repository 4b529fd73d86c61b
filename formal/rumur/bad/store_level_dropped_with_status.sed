/^rule "request side takes the answer"$/,/^end;$/s/^    eth := Owed;$/    level := false;\
    eth := Owed;/
