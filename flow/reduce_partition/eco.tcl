# The technology LEF gives the cuts no resistance, so the platform's values go into the
# database before extraction, in ohm per cut.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[[ord::get_db] getTech] findLayer $cut] setResistance $ohms
}
