+test=mono
