/^    if phase = Pending & !level_seen then$/,/^    elsif phase = Judging then$/s/^      judge_wait := JUDGE_WAIT;$/      judge();/
