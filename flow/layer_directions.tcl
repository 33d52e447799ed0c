# Back to the technology's preferred directions after pdngen.
[[ord::get_db_tech] findLayer TopMetal1] setDirection VERTICAL
[[ord::get_db_tech] findLayer TopMetal2] setDirection HORIZONTAL
