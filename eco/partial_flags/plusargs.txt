+test=partial
