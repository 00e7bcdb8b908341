# Test case of scripts/strap_tracks.py, written by hand: wire a on the first free
# M5 track beside the VDD strap (0.072 um), wire b 0.096 um from the VSS strap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_tracks_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10260 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 150 BY 1 STEP 54 0 ;
TRACKS X 12 DO 213 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 50 STEP 64 LAYER M6 ;
NETS 2 ;
- a
  + ROUTED M5 ( 5148 1200 ) ( * 2000 ) ;
- b
  + ROUTED M6 ( 2000 1808 ) ( 4000 * ) ;
END NETS
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M5 120 + SHAPE STRIPE ( 5004 1080 ) ( 5004 2160 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M6 288 + SHAPE STRIPE ( 1080 1552 ) ( 9180 1552 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
