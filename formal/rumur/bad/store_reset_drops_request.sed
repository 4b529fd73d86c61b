s/^  phase = Settling & answer_seen = None & level_seen = level$/  phase = Settling \& answer_seen = None \& !level_seen \& !level/
