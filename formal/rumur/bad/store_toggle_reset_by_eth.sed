/^rule "Ethernet reset"$/,/^end;$/s/^  eth := Restarting;$/  eth := Restarting;\
  if toggle then\
    flip_toggle();\
  end;/
