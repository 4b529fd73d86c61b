s/^  return w - resend\.next > RING;$/  return w - 1 - resend.next > RING;/
