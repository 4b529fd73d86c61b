/^rule "request side restarts"$/,/^end;$/{
s/^  eth = Restarting & phase = Listening & !level_seen & answer_seen = None$/  eth = Restarting \& answer_seen = None/
/^  undefine request;$/d
}
