/^rule "reader takes a request"$/,/^end;$/s/^  if running then$/  if false then/
