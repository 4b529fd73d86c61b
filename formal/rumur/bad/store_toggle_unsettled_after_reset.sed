s/^  & level_settled() & toggle_settled()$/  \& level_settled()/
